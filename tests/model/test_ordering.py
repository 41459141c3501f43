# ---------------------------------------------------------------------------
# test_ordering.py  same-flow and overlap holds and the posted-write floor
# ---------------------------------------------------------------------------

from helpers import make_engine, respond, send_all, window_value, write_burst
from toe_model.ordering import signature

OTHER = 0x33
WINDOWS = {0: window_value(), 1: window_value(destination=OTHER), 2: window_value()}


def engine_with_windows():
    return make_engine(WINDOWS)


def addresses(packets):
    return [packet.address & 0x0FFF_FFFF for packet in packets]


# ---------------------------------------------------------------------------
# Signature
# ---------------------------------------------------------------------------

def test_signature_folds_the_high_bits():
    assert signature(0x0_0000_0040) == 0x00001
    assert signature(0x3_FC00_0000) == 0x000FF
    assert signature(0x0_03FF_FFC0) == 0xFFFFF
    assert signature(0x0_0400_0040) == signature(0x0_0000_0000)


# ---------------------------------------------------------------------------
# Holds
# ---------------------------------------------------------------------------

def test_same_flow_holds_a_later_request():
    engine = engine_with_windows()
    engine.read_request(1, 0x0000_1000, 0, 3)
    engine.read_request(2, 0x0000_2000, 0, 3)
    first = send_all(engine)
    assert addresses(first) == [0x1000]
    assert respond(engine, first[0])
    assert addresses(send_all(engine)) == [0x2000]


def test_overlap_holds_across_queues_and_channels():
    engine = engine_with_windows()
    write_burst(engine, 1, 0x0000_1000, [(0, 0xFF)])
    engine.read_request(2, 0x0000_1038, 0, 3, qos=0xC)
    write = send_all(engine)
    assert [packet.kind for packet in write] == ["NWRITE_R"]
    assert respond(engine, write[0])
    assert [packet.kind for packet in send_all(engine)] == ["NREAD"]


def test_other_block_in_another_queue_is_not_held():
    engine = engine_with_windows()
    engine.read_request(1, 0x0000_1000, 0, 3)
    engine.read_request(2, 0x0000_1040, 0, 3, qos=0x4)
    assert sorted(addresses(send_all(engine))) == [0x1000, 0x1040]


def test_other_destination_is_not_held():
    engine = engine_with_windows()
    engine.read_request(1, 0x0000_1000, 0, 3)
    engine.read_request(2, 0x1000_1000, 0, 3)
    assert sorted(packet.destination for packet in send_all(engine)) == [0x22, OTHER]


def test_equal_signatures_of_different_blocks_hold():
    engine = engine_with_windows()
    engine.read_request(1, 0x0000_0000, 0, 3)
    engine.read_request(2, 0x0400_0040, 0, 3, qos=0x4)
    assert addresses(send_all(engine)) == [0x0000_0000]


def test_pieces_of_one_burst_never_hold_each_other():
    engine = engine_with_windows()
    engine.read_request(1, 0x0000_1000, 31, 3)
    assert addresses(send_all(engine)) == [0x1000, 0x1040, 0x1080, 0x10C0]


def test_next_burst_of_the_same_side_is_held():
    engine = engine_with_windows()
    engine.read_request(1, 0x0000_1000, 15, 3)
    engine.read_request(1, 0x0000_1080, 7, 3)
    assert addresses(send_all(engine)) == [0x1000, 0x1040]


def test_held_read_does_not_stop_writes():
    engine = engine_with_windows()
    engine.read_request(1, 0x0000_1000, 0, 3)
    engine.read_request(2, 0x0000_2000, 0, 3)
    engine.read_request(3, 0x1000_3000, 0, 3)
    write_burst(engine, 4, 0x1000_4000, [(0, 0xFF)])
    packets = send_all(engine)
    assert sorted((packet.kind, packet.address & 0xFFFF) for packet in packets) == [
        ("NREAD", 0x1000), ("NWRITE_R", 0x4000)]


def test_timeout_releases_the_pieces_it_held():
    engine = engine_with_windows()
    engine.read_request(1, 0x0000_1000, 0, 3)
    engine.read_request(2, 0x0000_2000, 0, 3)
    assert addresses(send_all(engine)) == [0x1000]
    for _ in range(4):
        engine.tick()
    assert addresses(send_all(engine)) == [0x2000]


def test_acceptance_order_decides_same_block_order():
    engine = engine_with_windows()
    engine.read_request(1, 0x0000_1000, 0, 3)
    write_burst(engine, 2, 0x0000_1000, [(0, 0xFF)], qos=0xC)
    read = send_all(engine)
    assert [packet.kind for packet in read] == ["NREAD"]
    assert respond(engine, read[0])
    assert [packet.kind for packet in send_all(engine)] == ["NWRITE_R"]


# ---------------------------------------------------------------------------
# Posted-write floor
# ---------------------------------------------------------------------------

FULL_BLOCK = [(0, 0xFF)] * 8


def post(engine, address=0x0000_1000, qos=0x8):
    write_burst(engine, 1, address, [(0, 0xFF)], cache=1, qos=qos)


def test_floor_lowers_later_pieces_of_its_window():
    engine = engine_with_windows()
    post(engine)
    engine.read_request(2, 0x0000_2000, 0, 3, qos=0xC)
    assert engine.tags.allocated_count() == 1
    swrite, read = send_all(engine)
    assert swrite.kind == "SWRITE" and (swrite.priority, swrite.crf) == (2, 0)
    assert read.kind == "NREAD" and (read.priority, read.crf) == (2, 0)


def test_fenced_response_clears_the_floor():
    engine = engine_with_windows()
    post(engine)
    engine.read_request(2, 0x0000_2000, 0, 3, qos=0xC)
    swrite, read = send_all(engine)
    assert respond(engine, read)
    assert engine.floors[0].queue is None
    engine.read_request(3, 0x0000_3000, 0, 3, qos=0xC)
    later, = send_all(engine)
    assert (later.priority, later.crf) == (2, 1)


def test_error_response_also_clears_the_floor():
    engine = engine_with_windows()
    post(engine)
    engine.read_request(2, 0x0000_2000, 0, 3, qos=0xC)
    swrite, read = send_all(engine)
    assert respond(engine, read, status=7)
    assert engine.floors[0].queue is None


def test_timeout_does_not_clear_the_floor():
    engine = engine_with_windows()
    post(engine)
    engine.read_request(2, 0x0000_2000, 0, 3, qos=0xC)
    assert len(send_all(engine)) == 2
    for _ in range(4):
        engine.tick()
    assert engine.floors[0].queue == 2


def test_response_in_a_lower_queue_does_not_clear_the_floor():
    engine = engine_with_windows()
    post(engine)
    engine.read_request(2, 0x0000_2000, 0, 3, qos=0x4)
    packets = send_all(engine)
    read = next(packet for packet in packets if packet.kind == "NREAD")
    assert read.priority == 1
    assert respond(engine, read)
    assert engine.floors[0].queue == 2


def test_floor_takes_the_lowest_swrite_queue():
    engine = engine_with_windows()
    post(engine, 0x0000_1000, qos=0x8)
    post(engine, 0x0000_2000, qos=0x4)
    assert engine.floors[0].queue == 1
    engine.read_request(2, 0x0000_3000, 0, 3, qos=0xC)
    assert [packet.priority for packet in send_all(engine)][-1] == 1


def test_floor_belongs_to_its_window():
    engine = engine_with_windows()
    post(engine)
    engine.read_request(2, 0x1000_2000, 0, 3, qos=0xC)
    packets = send_all(engine)
    read = next(packet for packet in packets if packet.kind == "NREAD")
    assert (read.priority, read.crf) == (2, 1)


def test_answered_fence_clears_only_its_own_queue():
    engine = engine_with_windows()
    engine.write_register(0x010, 0x00F0)
    write_burst(engine, 1, 0x0000_1000, FULL_BLOCK, cache=1, qos=0x4)
    write_burst(engine, 2, 0x0000_2000, FULL_BLOCK, cache=1, qos=0x0)
    assert engine.floors[0].queue == 0
    lower, = send_all(engine)
    assert (lower.kind, lower.priority) == ("SWRITE", 0)

    engine.read_request(3, 0x0000_3000, 0, 3, qos=0x0)
    fence, = send_all(engine)
    assert respond(engine, fence)

    engine.write_register(0x010, 0)
    held, = send_all(engine)
    assert (held.kind, held.priority, addresses([held])) == ("SWRITE", 1, [0x1000])
    engine.read_request(4, 0x0000_1000, 0, 3, qos=0xC)
    read, = send_all(engine)
    assert (read.priority, read.crf) == (1, 0)


def test_swrite_after_the_fence_in_its_queue_keeps_the_floor():
    engine = engine_with_windows()
    post(engine)
    send_all(engine)
    beats = [(0, 0x00)] + FULL_BLOCK[1:] + FULL_BLOCK
    write_burst(engine, 2, 0x0000_3000, beats, cache=1, qos=0x8)
    fence, swrite = send_all(engine)
    assert (fence.kind, swrite.kind) == ("NWRITE_R", "SWRITE")
    assert respond(engine, fence)
    engine.read_request(3, 0x0000_4000, 0, 3, qos=0xC)
    read, = send_all(engine)
    assert (read.priority, read.crf) == (2, 0)


def test_later_fence_replaces_an_earlier_one():
    engine = engine_with_windows()
    post(engine, 0x0000_1000, qos=0x8)
    send_all(engine)
    engine.read_request(2, 0x0000_2000, 0, 3, qos=0xC)
    first, = send_all(engine)
    post(engine, 0x0000_4000, qos=0x4)
    engine.read_request(3, 0x0000_5000, 0, 3, qos=0xC)
    swrite, second = send_all(engine)
    assert (first.priority, second.priority) == (2, 1)

    assert respond(engine, first)
    assert engine.floors[0].queue == 1
    assert respond(engine, second)
    engine.read_request(4, 0x0000_6000, 0, 3, qos=0xC)
    later, = send_all(engine)
    assert (later.priority, later.crf) == (2, 0)


# ---------------------------------------------------------------------------
# Pieces of one block
# ---------------------------------------------------------------------------

def test_pieces_of_one_block_keep_the_queue_of_the_first():
    engine = make_engine(WINDOWS, entries=3)
    post(engine, qos=0x4)
    send_all(engine)
    engine.read_request(2, 0x1000_5000, 0, 3)
    other, = send_all(engine)

    beats = FULL_BLOCK + [(0, 0x80)] + FULL_BLOCK[1:]
    write_burst(engine, 3, 0x0000_3000, beats, qos=0xC)
    assert engine.tags.free_tag() is None
    engine.credit(1)
    whole = engine.send()
    assert addresses([whole]) == [0x3000]
    assert respond(engine, whole)
    assert respond(engine, other)

    pieces = send_all(engine)
    assert addresses(pieces) == [0x3040, 0x3048]
    assert [(piece.priority, piece.crf) for piece in pieces] == [(1, 0), (1, 0)]
