# ---------------------------------------------------------------------------
# test_tags.py  tag allocation, generations, release and quarantine
# ---------------------------------------------------------------------------

from helpers import make_engine, respond, send, send_all, serve, window_value, write_burst

WINDOWS = {0: window_value(), 1: window_value(destination=0x33)}


def test_generation_advances_at_each_allocation():
    engine = make_engine()
    tids = []
    for _ in range(5):
        engine.read_request(1, 0x0000_1000, 0, 3)
        tids += [packet.tid for packet in serve(engine)]
    assert tids == [0x40, 0x80, 0xC0, 0x00, 0x40]


def test_lowest_free_tag_is_taken():
    engine = make_engine(WINDOWS)
    write_burst(engine, 1, 0x0000_1000, [(0, 0xFF)] * 32)
    packets = send_all(engine)
    assert [packet.tid & 0x3F for packet in packets] == [0, 1, 2, 3]
    assert respond(engine, packets[2])
    engine.read_request(2, 0x1000_0000, 0, 3)
    assert send(engine).tid == 0x82


def test_write_head_tag_stays_until_the_b():
    engine = make_engine()
    write_burst(engine, 1, 0x0000_1000, [(0, 0xFF)] * 16)
    head, other = send_all(engine)
    assert respond(engine, head)
    assert engine.tags[0].allocated and not engine.tags[0].pending
    assert respond(engine, other)
    assert not engine.tags[0].allocated and not engine.tags[1].allocated
    assert len(engine.b_responses) == 1


def test_read_tag_stays_until_its_beats_are_returned():
    engine = make_engine(WINDOWS)
    engine.read_request(1, 0x0000_1000, 0, 3)
    engine.read_request(1, 0x1000_1000, 0, 3)
    first, second = send_all(engine)
    assert respond(engine, second)
    assert engine.tags[1].allocated and engine.r_beats == []
    assert respond(engine, first)
    assert engine.tags.allocated_count() == 0


def test_all_tags_taken_holds_the_next_piece():
    engine = make_engine(WINDOWS)
    engine.read_request(1, 0x0000_0000, 255, 3)
    engine.read_request(2, 0x1000_0000, 255, 3)
    packets = send_all(engine)
    assert len(packets) == 48
    assert engine.tags.allocated_count() == 48
    assert len(engine.pieces["read"]) == 16
    for packet in packets[:32]:
        assert respond(engine, packet)
    assert len(engine.r_beats) == 256
    assert len(send_all(engine)) == 16


def test_timed_out_tag_waits_one_more_timeout_period():
    engine = make_engine()
    engine.read_request(1, 0x0000_1000, 0, 3)
    send(engine)
    for _ in range(4):
        engine.tick()
    assert engine.tags[0].quarantine and not engine.tags[0].allocated

    engine.read_request(1, 0x0000_2000, 0, 3)
    assert respond(engine, send(engine))
    assert engine.tags.free_tag() == 1
    for _ in range(3):
        engine.tick()
    assert engine.tags[0].quarantine
    engine.tick()
    assert engine.tags.free_tag() == 0
