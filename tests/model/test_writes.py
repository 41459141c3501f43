# ---------------------------------------------------------------------------
# test_writes.py  write pieces, payload slots and local write outcomes
# ---------------------------------------------------------------------------

import pytest

from helpers import make_engine, respond, send, send_all, serve, window_value, write_burst
from toe_model import BURST_FIXED, BURST_WRAP, DECERR, OKAY, SLVERR, BResponse
from toe_model.packets import size_extent

WORD = 0x7766_5544_3322_1100


def pieces(packets):
    """(kind, RapidIO address of the first byte, bytes) of each write packet."""
    found = []
    for packet in packets:
        if packet.kind == "NWRITE_R" and packet.size < 11:
            offset, length = size_extent(packet.size, packet.wdptr)
            found.append(("NWRITE_R", packet.address + offset, length))
        else:
            found.append((packet.kind, packet.address, len(packet.payload)))
    return found


def finish(engine, packets):
    for packet in packets:
        if packet.kind == "NWRITE_R":
            assert respond(engine, packet)


# ---------------------------------------------------------------------------
# Pieces from strobes
# ---------------------------------------------------------------------------

def test_strobe_0x01_gives_one_byte_per_doubleword():
    engine = make_engine()
    write_burst(engine, 1, 0x0000_1000, [(WORD, 0x01)] * 64, cache=1)
    packets = serve(engine)
    assert len(packets) == 64
    assert all(packet.kind == "NWRITE_R" and packet.size == 0 and packet.wdptr == 0
               for packet in packets)
    assert [packet.address & 0xFFF for packet in packets] == [8 * index for index in range(64)]
    assert all(packet.payload[0] == 0x00 for packet in packets)
    assert engine.b_responses == [BResponse(1, OKAY)]


def test_strobe_0x5a_gives_four_bytes():
    engine = make_engine()
    write_burst(engine, 1, 0x0000_1000, [(WORD, 0x5A)])
    packets = send_all(engine)
    base = 0x23 << 28 | 0x1000
    assert pieces(packets) == [("NWRITE_R", base + offset, 1) for offset in (1, 3, 4, 6)]
    assert [packet.payload[offset] for packet, offset in zip(packets, (1, 3, 4, 6))] == \
        [0x11, 0x33, 0x44, 0x66]


def test_strobe_0xfe_gives_seven_bytes_at_offset_1():
    engine = make_engine()
    write_burst(engine, 1, 0x0000_1000, [(WORD, 0xFE)])
    packets = send_all(engine)
    assert pieces(packets) == [("NWRITE_R", (0x23 << 28) + 0x1001, 7)]
    assert (packets[0].size, packets[0].wdptr) == (10, 1)
    assert packets[0].payload[1:] == bytes([0x11, 0x22, 0x33, 0x44, 0x55, 0x66, 0x77])


def test_bytes_with_clear_strobes_are_never_written():
    engine = make_engine()
    write_burst(engine, 1, 0x0000_1000, [(WORD, 0xFF), (WORD, 0x5A), (WORD, 0xFF)], cache=1)
    written = set()
    for kind, start, length in pieces(send_all(engine)):
        written |= set(range(start & 0x3F, (start & 0x3F) + length))
    assert written == set(range(8)) | {9, 11, 12, 14} | set(range(16, 24))


# ---------------------------------------------------------------------------
# Bufferable bursts and payload slots
# ---------------------------------------------------------------------------

def test_bufferable_256_beats_at_0x1008_give_33_blocks():
    engine = make_engine()
    write_burst(engine, 1, 0x0000_1008, [(index, 0xFF) for index in range(256)], cache=1)
    assert len(engine.free_slots) == 0
    assert len(engine.w_queue) == 1

    packets = send_all(engine)
    assert len(packets) == 33
    assert all(packet.kind == "SWRITE" for packet in packets)
    assert (packets[0].address & 0xFFFF, len(packets[0].payload)) == (0x1008, 56)
    assert (packets[-1].address & 0xFFFF, len(packets[-1].payload)) == (0x1800, 8)
    assert all(len(packet.payload) == 64 for packet in packets[1:-1])
    assert int.from_bytes(packets[-1].payload, "little") == 255
    assert engine.b_responses == [BResponse(1, OKAY)]
    assert len(engine.free_slots) == 32


def test_slot_frees_at_the_last_piece_of_its_block():
    engine = make_engine()
    write_burst(engine, 1, 0x0000_1000, [(WORD, 0x5A)])
    assert len(engine.free_slots) == 31
    for _ in range(3):
        send(engine)
        assert len(engine.free_slots) == 31
    send(engine)
    assert len(engine.free_slots) == 32


def test_bufferable_block_with_a_partial_strobe_is_nwrite_r():
    engine = make_engine()
    write_burst(engine, 1, 0x0000_1000, [(WORD, 0xFF), (WORD, 0x0F)], cache=1)
    assert pieces(send_all(engine)) == [("NWRITE_R", (0x23 << 28) + 0x1000, 8),
                                        ("NWRITE_R", (0x23 << 28) + 0x1008, 4)]


def test_unbufferable_full_block_is_one_nwrite_r():
    engine = make_engine()
    write_burst(engine, 1, 0x0000_1000, [(WORD, 0xFF)] * 8)
    packets = send_all(engine)
    assert [(packet.kind, len(packet.payload), packet.size, packet.wdptr)
            for packet in packets] == [("NWRITE_R", 64, 12, 1)]


def test_narrow_bufferable_beats_fill_doublewords():
    engine = make_engine()
    write_burst(engine, 1, 0x0000_1000, [(0x3322_1100, 0x0F), (0x7766_5544 << 32, 0xF0)],
                size=2, cache=1)
    packets = send_all(engine)
    assert [(packet.kind, packet.payload) for packet in packets] == \
        [("SWRITE", WORD.to_bytes(8, "little"))]


def test_strobe_outside_a_narrow_beat_is_refused():
    engine = make_engine()
    engine.write_request(1, 0x0000_1000, 0, 2)
    with pytest.raises(ValueError):
        engine.write_beat(WORD, 0xF0, True)


# ---------------------------------------------------------------------------
# Local outcomes
# ---------------------------------------------------------------------------

def test_all_zero_strobes_give_okay_without_a_packet():
    engine = make_engine()
    write_burst(engine, 3, 0x0000_1000, [(WORD, 0x00)] * 16)
    assert send_all(engine) == []
    assert engine.b_responses == [BResponse(3, OKAY)]
    assert len(engine.free_slots) == 32


def test_empty_last_block_still_gives_the_b():
    engine = make_engine()
    write_burst(engine, 3, 0x0000_1038, [(WORD, 0xFF), (WORD, 0x00)])
    packets = send_all(engine)
    assert pieces(packets) == [("NWRITE_R", (0x23 << 28) + 0x1038, 8)]
    assert engine.b_responses == []
    finish(engine, packets)
    assert engine.b_responses == [BResponse(3, OKAY)]


def test_disabled_window_write_is_decerr_without_a_packet():
    engine = make_engine()
    write_burst(engine, 2, 0x3000_0000, [(WORD, 0xFF)] * 4)
    assert send_all(engine) == []
    assert engine.b_responses == [BResponse(2, DECERR)]
    assert len(engine.free_slots) == 32


def test_window_disabled_by_its_register():
    engine = make_engine()
    engine.write_register(0x080, window_value(enable=0))
    write_burst(engine, 2, 0x0000_0100, [(WORD, 0xFF)])
    assert send_all(engine) == []
    assert engine.b_responses == [BResponse(2, DECERR)]


@pytest.mark.parametrize("burst", [BURST_FIXED, BURST_WRAP])
def test_fixed_and_wrap_writes_are_slverr(burst):
    engine = make_engine()
    write_burst(engine, 2, 0x0000_1000, [(WORD, 0xFF)] * 4, burst=burst)
    assert send_all(engine) == []
    assert engine.b_responses == [BResponse(2, SLVERR)]


def test_exclusive_write_is_a_normal_write():
    engine = make_engine()
    engine.write_request(1, 0x0000_1000, 0, 3, lock=1)
    engine.write_beat(WORD, 0xFF, True)
    finish(engine, send_all(engine))
    assert engine.b_responses == [BResponse(1, OKAY)]


def test_wlast_must_match_the_burst_length():
    engine = make_engine()
    engine.write_request(1, 0x0000_1000, 1, 3)
    with pytest.raises(ValueError):
        engine.write_beat(WORD, 0xFF, True)
