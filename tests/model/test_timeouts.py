# ---------------------------------------------------------------------------
# test_timeouts.py  ages, timeout outcome and timeout registers
# ---------------------------------------------------------------------------

from helpers import counter, make_engine, respond, send, write_burst
from toe_model import SLVERR, BResponse


def ticks(engine, count):
    for _ in range(count):
        engine.tick()


def test_piece_times_out_at_the_fourth_tick_after_its_send():
    engine = make_engine()
    engine.read_request(1, 0x0000_1000, 0, 3)
    send(engine)
    ticks(engine, 3)
    assert engine.tags[0].waiting and engine.r_beats == []
    engine.tick()
    assert not engine.tags[0].waiting
    assert [(beat.resp, beat.data, beat.last) for beat in engine.r_beats] == [(SLVERR, 0, True)]


def test_queued_piece_never_times_out():
    engine = make_engine()
    engine.read_request(1, 0x0000_1000, 0, 3)
    ticks(engine, 10)
    assert engine.tags[0].pending and engine.r_beats == []
    send(engine)
    ticks(engine, 3)
    assert engine.tags[0].waiting


def test_swrite_never_times_out():
    engine = make_engine()
    write_burst(engine, 1, 0x0000_1000, [(0, 0xFF)], cache=1)
    send(engine)
    ticks(engine, 8)
    assert counter(engine, "TIMEOUT_COUNT") == 0


def test_write_timeout_gives_slverr():
    engine = make_engine()
    write_burst(engine, 7, 0x0000_1000, [(0, 0xFF)])
    send(engine)
    ticks(engine, 4)
    assert engine.b_responses == [BResponse(7, SLVERR)]


def test_timeout_registers():
    engine = make_engine()
    engine.write_register(0x01C, 1)
    write_burst(engine, 7, 0x2000_1040, [(0, 0xFF)])
    packet = send(engine)
    ticks(engine, 4)
    assert counter(engine, "TIMEOUT_COUNT") == 1
    assert counter(engine, "LAST_TIMEOUT") == packet.tid | (7 << 8) | (1 << 12) | (1 << 16)
    assert counter(engine, "LAST_TIMEOUT_ADDRESS") == 0x2000_1040
    assert engine.registers["IRQ_STATUS"] & 1 and engine.irq


def test_late_response_is_dropped():
    engine = make_engine()
    engine.read_request(1, 0x0000_1000, 0, 3)
    packet = send(engine)
    ticks(engine, 4)
    assert not respond(engine, packet)
    assert counter(engine, "UNEXPECTED_COUNT") == 1
    assert len(engine.r_beats) == 1
