# ---------------------------------------------------------------------------
# test_reads.py  NREAD regions, R beats and local read outcomes
# ---------------------------------------------------------------------------

import pytest

from helpers import HIGH, make_engine, read_payload, respond, send, send_all, serve
from toe_model import BURST_FIXED, BURST_WRAP, DECERR, OKAY, SLVERR
from toe_model.packets import size_extent

BASE = HIGH << 28


def region(packet):
    offset, length = size_extent(packet.size, packet.wdptr)
    return packet.address - BASE + offset, length


# ---------------------------------------------------------------------------
# Regions
# ---------------------------------------------------------------------------

def test_eight_bytes_at_0x18_read_the_aligned_doubleword():
    engine = make_engine()
    engine.read_request(1, 0x0000_1018, 0, 3)
    assert [region(packet) for packet in send_all(engine)] == [(0x1018, 8)]


def test_bytes_8_to_40_read_the_whole_block():
    engine = make_engine()
    engine.read_request(1, 0x0000_1008, 32, 0)
    packets = send_all(engine)
    assert [region(packet) for packet in packets] == [(0x1000, 64)]
    assert (packets[0].size, packets[0].wdptr) == (12, 1)


def test_each_block_is_one_nread():
    engine = make_engine()
    engine.read_request(1, 0x0000_1028, 11, 3)
    assert [region(packet) for packet in send_all(engine)] == [
        (0x1020, 32), (0x1040, 64), (0x1080, 8)]


def test_sixteen_aligned_bytes():
    engine = make_engine()
    engine.read_request(1, 0x0000_1010, 1, 3)
    packets = send_all(engine)
    assert [region(packet) for packet in packets] == [(0x1010, 16)]
    assert (packets[0].size, packets[0].wdptr) == (11, 1)


# ---------------------------------------------------------------------------
# R beats
# ---------------------------------------------------------------------------

def test_beats_return_their_doublewords_with_rlast_at_the_end():
    engine = make_engine()
    engine.read_request(4, 0x0000_1030, 9, 3)
    serve(engine)
    assert [(beat.id, beat.resp) for beat in engine.r_beats] == [(4, OKAY)] * 10
    assert [beat.data - BASE for beat in engine.r_beats] == \
        [0x1030 + 8 * index for index in range(10)]
    assert [beat.last for beat in engine.r_beats] == [False] * 9 + [True]


def test_narrow_beats_carry_their_doubleword():
    engine = make_engine()
    engine.read_request(4, 0x0000_1006, 2, 1)
    serve(engine)
    assert [beat.data - BASE for beat in engine.r_beats] == [0x1000, 0x1008, 0x1008]


def test_extra_doublewords_are_dropped():
    engine = make_engine()
    engine.read_request(4, 0x0000_1018, 0, 3)
    packet = send(engine)
    assert respond(engine, packet, payload=read_payload(packet, 3))
    assert [beat.data - BASE for beat in engine.r_beats] == [0x1018]


def test_missing_doublewords_read_as_undefined():
    engine = make_engine()
    engine.read_request(4, 0x0000_1000, 3, 3)
    packet = send(engine)
    assert respond(engine, packet, payload=read_payload(packet, 2))
    assert [beat.data for beat in engine.r_beats][2:] == [None, None]
    assert [beat.resp for beat in engine.r_beats] == [OKAY] * 4


def test_error_response_gives_slverr_beats_with_zero_data():
    engine = make_engine()
    engine.read_request(4, 0x0000_1020, 7, 3)
    first, second = send_all(engine)
    assert respond(engine, first, status=7)
    assert respond(engine, second)
    assert [(beat.resp, beat.data) for beat in engine.r_beats[:4]] == [(SLVERR, 0)] * 4
    assert [beat.resp for beat in engine.r_beats[4:]] == [OKAY] * 4
    assert engine.r_beats[-1].last


# ---------------------------------------------------------------------------
# Local outcomes
# ---------------------------------------------------------------------------

def test_disabled_window_read_gives_one_decerr_piece_per_block():
    engine = make_engine()
    engine.read_request(5, 0x3000_0030, 9, 3)
    assert send_all(engine) == []
    assert [(beat.resp, beat.data) for beat in engine.r_beats] == [(DECERR, 0)] * 10
    assert [beat.last for beat in engine.r_beats] == [False] * 9 + [True]
    assert engine.tags.allocated_count() == 0


@pytest.mark.parametrize("burst", [BURST_FIXED, BURST_WRAP])
def test_fixed_and_wrap_reads_are_slverr(burst):
    engine = make_engine()
    engine.read_request(5, 0x0000_1000, 3, 3, burst=burst)
    assert send_all(engine) == []
    assert [beat.resp for beat in engine.r_beats] == [SLVERR] * 4
    assert engine.r_beats[-1].last
