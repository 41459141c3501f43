# ---------------------------------------------------------------------------
# test_resets.py  core and APB resets, quarantine and registers
# ---------------------------------------------------------------------------

from helpers import SOURCE, counter, make_engine, respond, send, send_all, window_value
from toe_model import Engine


def ticks(engine, count):
    for _ in range(count):
        engine.tick()


# ---------------------------------------------------------------------------
# Core reset and quarantine
# ---------------------------------------------------------------------------

def test_status_after_a_core_reset():
    engine = Engine()
    assert engine.read_register(0x014) == (0x0020_0010, False)


def test_requests_wait_for_the_end_of_the_quarantine():
    engine = Engine()
    engine.read_request(1, 0x0000_1000, 0, 3)
    engine.write_register(0x080, window_value())
    ticks(engine, 7)
    assert send(engine) is None
    engine.tick()
    assert engine.read_register(0x014)[0] & 0x10 == 0
    assert send(engine).kind == "NREAD"


def test_responses_in_the_quarantine_are_dropped():
    engine = make_engine()
    engine.read_request(1, 0x0000_1000, 0, 3)
    packet = send(engine)
    engine.core_reset()
    engine.write_register(0x008, SOURCE)
    assert not respond(engine, packet)
    assert counter(engine, "UNEXPECTED_COUNT") == 1
    assert engine.r_beats == []


def test_core_reset_abandons_every_transaction():
    engine = make_engine()
    engine.read_request(1, 0x0000_1000, 0, 3)
    engine.write_request(2, 0x0000_2000, 1, 3)
    engine.write_beat(0, 0xFF)
    engine.core_reset()
    ticks(engine, 8)
    engine.write_register(0x080, window_value())
    assert send_all(engine) == []
    assert engine.r_beats == [] and engine.b_responses == []
    assert engine.read_register(0x014)[0] == 0x0020_000F


def test_core_reset_restores_register_values():
    engine = make_engine()
    engine.write_register(0x00C, 5)
    engine.core_reset()
    assert engine.read_register(0x008) == (0, False)
    assert engine.read_register(0x00C) == (0x3FF, False)
    assert engine.read_register(0x080) == (0, False)


def test_apb_reset_keeps_the_core_running():
    engine = make_engine()
    engine.read_request(1, 0x0000_1000, 0, 3)
    engine.apb_reset()
    assert engine.read_register(0x080)[0] == window_value()
    assert respond(engine, send(engine))
    assert len(engine.r_beats) == 1


# ---------------------------------------------------------------------------
# Registers
# ---------------------------------------------------------------------------

def test_identification_registers():
    engine = Engine()
    assert engine.read_register(0x000) == (0x544F_0100, False)
    assert engine.read_register(0x004) == (0x0000_2030, False)


def test_unlisted_address_gives_pslverr():
    engine = Engine()
    assert engine.read_register(0x044) == (0, True)
    assert engine.write_register(0x0C0, 1) is True


def test_reserved_bits_read_zero():
    engine = Engine()
    engine.write_register(0x080, 0xFFFF_FFFF)
    assert engine.read_register(0x080)[0] == 0x003F_FF01


def test_counters_clear_on_any_write():
    engine = make_engine()
    engine.receive(bytes(8))
    assert counter(engine, "UNEXPECTED_COUNT") == 1
    engine.write_register(0x024, 0x1234)
    assert counter(engine, "UNEXPECTED_COUNT") == 0


def test_irq_status_is_write_one_to_clear():
    engine = make_engine()
    engine.write_register(0x01C, 2)
    engine.receive(bytes(8))
    assert engine.irq
    engine.write_register(0x018, 1)
    assert engine.irq
    engine.write_register(0x018, 2)
    assert not engine.irq


# ---------------------------------------------------------------------------
# Credits and priority
# ---------------------------------------------------------------------------

def test_watermark_leaves_credits_for_higher_queues():
    engine = make_engine()
    engine.read_request(1, 0x0000_1000, 0, 3, qos=0x0)
    engine.read_request(2, 0x0000_2000, 0, 3, qos=0xC)
    engine.credit(1)
    assert engine.send().crf == 1
    engine.credit(3)
    assert engine.send() is None
    engine.credit(1)
    assert engine.send().priority == 0


def test_credits_saturate_at_15():
    engine = make_engine()
    engine.credit(20)
    assert engine.read_register(0x014)[0] & 0xF == 15


def test_highest_queue_goes_first():
    engine = make_engine()
    engine.read_request(1, 0x0000_1000, 0, 3, qos=0x0)
    engine.read_request(2, 0x0000_2000, 0, 3, qos=0x4)
    engine.read_request(3, 0x0000_3000, 0, 3, qos=0x8)
    engine.credit(15)
    assert [engine.send().priority for _ in range(3)] == [2, 1, 0]
