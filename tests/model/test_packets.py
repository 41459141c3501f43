# ---------------------------------------------------------------------------
# test_packets.py  byte layout, beats and decoding of every packet kind
# ---------------------------------------------------------------------------

import os
import pathlib

import pytest

from helpers import make_engine, send, write_burst
from toe_model import Beat, decode, encode, from_beats, response_packet, to_beats
from toe_model.packets import STATUS_ERROR

CASES = pathlib.Path(__file__).resolve().parents[1] / "cases" / "model"
PACKET_CASES = pathlib.Path(os.environ.get("TOE_PACKET_CASES", CASES / "packets.txt"))

COUNTING = bytes(range(32))


def load_cases(path):
    cases = {}
    for line in path.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            name, *octets = line.split()
            cases[name] = bytes(int(octet, 16) for octet in octets)
    return cases


def doublewords(data):
    return [int.from_bytes(data[index:index + 8], "little") for index in range(0, len(data), 8)]


# ---------------------------------------------------------------------------
# Packets of each kind, built the way the block builds them
# ---------------------------------------------------------------------------

def build_nread():
    engine = make_engine()
    engine.read_request(1, 0x2456_7898, 0, 3, qos=0x4)
    return send(engine)


def build_nwrite_r_lanes():
    engine = make_engine()
    write_burst(engine, 1, 0x2456_7898, [(0x0706_0504_0302_0100, 0x30)], qos=0xC)
    return send(engine)


def build_nwrite_r_run():
    engine = make_engine()
    write_burst(engine, 1, 0x2456_7880, [(word, 0xFF) for word in doublewords(COUNTING[:24])])
    return send(engine)


def build_swrite():
    engine = make_engine()
    write_burst(engine, 1, 0x2456_7880, [(word, 0xFF) for word in doublewords(COUNTING[:16])],
                cache=1, qos=0x8)
    return send(engine)


BUILDERS = {
    "nread":          build_nread,
    "nwrite_r_lanes": build_nwrite_r_lanes,
    "nwrite_r_run":   build_nwrite_r_run,
    "swrite":         build_swrite,
    "response":       lambda: response_packet(0x11, 0x22, 0x40),
    "response_data":  lambda: response_packet(0x11, 0x22, 0x40, payload=bytes(range(16, 24))),
    "response_error": lambda: response_packet(0x11, 0x22, 0x40, STATUS_ERROR),
}


def matches(packet, expected):
    """Packet bytes equal `expected` wherever the packet defines them."""
    actual = encode(packet)
    mask = packet.defined_mask()
    return len(actual) == len(expected) and all(
        (a ^ e) & m == 0 for a, e, m in zip(actual, expected, mask))


@pytest.mark.parametrize("name", sorted(BUILDERS))
def test_byte_layout(name):
    cases = load_cases(PACKET_CASES)
    assert name in cases, f"{name} missing from {PACKET_CASES}"
    assert matches(BUILDERS[name](), cases[name])


def test_every_bad_layout_is_rejected():
    bad = load_cases(CASES / "packets_bad.txt")
    assert sorted(bad) == sorted(BUILDERS)
    for name, expected in bad.items():
        assert not matches(BUILDERS[name](), expected), name


def test_undefined_lanes_are_masked():
    mask = build_nwrite_r_lanes().defined_mask()
    assert mask[10:18] == bytes([0, 0, 0, 0, 0xFF, 0xFF, 0, 0])
    assert set(mask[:10] + mask[18:]) == {0xFF}


# ---------------------------------------------------------------------------
# Lengths (interface datasheet table 5-2)
# ---------------------------------------------------------------------------

@pytest.mark.parametrize("name, length", [
    ("nread", 12), ("nwrite_r_lanes", 20), ("nwrite_r_run", 36), ("swrite", 28),
    ("response", 8), ("response_data", 16),
])
def test_length(name, length):
    assert len(encode(BUILDERS[name]())) == length


# ---------------------------------------------------------------------------
# Beats
# ---------------------------------------------------------------------------

def test_nread_ends_in_a_half_beat():
    beats = to_beats(encode(build_nread()))
    assert beats == [Beat(0x0042_2211_4B40_3456, True, False),
                     Beat(0x789A_0000_0000_0000, False, True, True)]


def test_response_with_data_ends_in_a_full_beat():
    beats = to_beats(encode(BUILDERS["response_data"]()))
    assert [(beat.sop, beat.eop, beat.half) for beat in beats] == [
        (True, False, False), (False, True, False)]
    assert beats[0].data == 0x00CD_1122_8040_1011


def test_lane_zero_goes_first():
    packet = build_swrite()
    assert packet.payload[:8] == COUNTING[:8]
    assert to_beats(encode(packet))[1].data == 0x0001_0203_0405_0607


def test_beats_round_trip():
    data = encode(build_nwrite_r_run())
    assert from_beats(to_beats(data)) == data


# ---------------------------------------------------------------------------
# Decoding
# ---------------------------------------------------------------------------

@pytest.mark.parametrize("name", sorted(BUILDERS))
def test_decode_inverts_encode(name):
    packet = BUILDERS[name]()
    assert decode(encode(packet)) == packet


def test_decode_refuses_a_short_packet():
    with pytest.raises(ValueError):
        decode(bytes(4))
