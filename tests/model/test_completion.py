# ---------------------------------------------------------------------------
# test_completion.py  per-ID response order and worst status
# ---------------------------------------------------------------------------

from helpers import make_engine, respond, send, send_all, window_value, write_burst
from toe_model import DECERR, OKAY, SLVERR, BResponse, worst_status

WINDOWS = {0: window_value(), 1: window_value(destination=0x33)}


def test_worst_status_order():
    assert worst_status([OKAY, SLVERR, DECERR]) == DECERR
    assert worst_status([DECERR, OKAY]) == DECERR
    assert worst_status([OKAY, SLVERR, OKAY]) == SLVERR
    assert worst_status([OKAY, OKAY]) == OKAY


def test_reads_of_one_id_return_in_request_order():
    engine = make_engine(WINDOWS)
    engine.read_request(1, 0x0000_1000, 0, 3)
    engine.read_request(1, 0x1000_2000, 0, 3)
    first, second = send_all(engine)
    assert respond(engine, second)
    assert engine.r_beats == []
    assert respond(engine, first)
    assert [beat.data & 0xFFFF for beat in engine.r_beats] == [0x1000, 0x2000]
    assert [beat.last for beat in engine.r_beats] == [True, True]


def test_reads_of_different_ids_return_in_any_order():
    engine = make_engine(WINDOWS)
    engine.read_request(1, 0x0000_1000, 0, 3)
    engine.read_request(2, 0x1000_2000, 0, 3)
    first, second = send_all(engine)
    assert respond(engine, second)
    assert [beat.id for beat in engine.r_beats] == [2]


def test_writes_of_one_id_respond_in_request_order():
    engine = make_engine(WINDOWS)
    write_burst(engine, 1, 0x0000_1000, [(0, 0xFF)])
    write_burst(engine, 1, 0x1000_2000, [(0, 0xFF)])
    first, second = send_all(engine)
    assert respond(engine, second, status=7)
    assert engine.b_responses == []
    assert respond(engine, first)
    assert engine.b_responses == [BResponse(1, OKAY), BResponse(1, SLVERR)]


def test_reads_and_writes_of_one_id_are_ordered_apart():
    engine = make_engine(WINDOWS)
    engine.read_request(1, 0x0000_1000, 0, 3)
    write_burst(engine, 1, 0x1000_2000, [(0, 0xFF)])
    packets = send_all(engine)
    write = next(packet for packet in packets if packet.kind == "NWRITE_R")
    assert respond(engine, write)
    assert engine.b_responses == [BResponse(1, OKAY)] and engine.r_beats == []


def test_local_piece_waits_its_turn():
    engine = make_engine(WINDOWS)
    engine.read_request(1, 0x0000_1000, 0, 3)
    engine.read_request(1, 0x3000_0000, 0, 3)
    read, = send_all(engine)
    assert engine.r_beats == []
    assert respond(engine, read)
    assert [beat.resp for beat in engine.r_beats] == [OKAY, DECERR]


def test_error_in_a_middle_piece_gives_one_slverr_b():
    engine = make_engine()
    write_burst(engine, 1, 0x0000_1000, [(0, 0xFF)] * 24)
    packets = send_all(engine)
    assert len(packets) == 3
    assert respond(engine, packets[0])
    assert respond(engine, packets[1], status=7)
    assert engine.b_responses == []
    assert respond(engine, packets[2])
    assert engine.b_responses == [BResponse(1, SLVERR)]


def test_swrite_burst_completes_when_sent():
    engine = make_engine()
    write_burst(engine, 1, 0x0000_1000, [(0, 0xFF)] * 16, cache=1)
    send(engine)
    assert engine.b_responses == []
    send(engine)
    assert engine.b_responses == [BResponse(1, OKAY)]


def test_b_waits_for_the_last_piece_to_be_allocated():
    engine = make_engine()
    engine.write_request(1, 0x0000_1000, 15, 3)
    for _ in range(8):
        engine.write_beat(0, 0xFF)
    head = send(engine)
    assert respond(engine, head)
    assert engine.b_responses == []
    for number in range(8):
        engine.write_beat(0, 0xFF, number == 7)
    assert respond(engine, send(engine))
    assert engine.b_responses == [BResponse(1, OKAY)]
