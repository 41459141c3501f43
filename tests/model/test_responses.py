# ---------------------------------------------------------------------------
# test_responses.py  response matching, drop rules and counters
# ---------------------------------------------------------------------------

import pytest

from helpers import counter, make_engine, respond, response_to, send, write_burst
from toe_model import OKAY, SLVERR, BResponse, encode, to_beats
from toe_model.packets import FTYPE_NREAD, Packet


def read_sent():
    engine = make_engine()
    engine.read_request(1, 0x0000_1000, 0, 3)
    return engine, send(engine)


def write_sent():
    engine = make_engine()
    write_burst(engine, 1, 0x0000_1000, [(0, 0xFF)])
    return engine, send(engine)


def assert_dropped(engine, packet, **fields):
    assert not respond(engine, packet, **fields)
    assert counter(engine, "UNEXPECTED_COUNT") == 1
    assert engine.registers["IRQ_STATUS"] & 2
    assert engine.tags[packet.tid & 0x3F].waiting
    assert respond(engine, packet)
    assert counter(engine, "RESPONSE_COUNT") == 1


# ---------------------------------------------------------------------------
# Drop rules
# ---------------------------------------------------------------------------

def test_wrong_generation_is_dropped():
    engine, packet = read_sent()
    assert_dropped(engine, packet, tid=packet.tid ^ 0x40)


def test_wrong_source_id_is_dropped():
    engine, packet = read_sent()
    assert_dropped(engine, packet, source=0x33)


def test_wrong_destination_id_is_dropped():
    engine, packet = read_sent()
    assert_dropped(engine, packet, destination=0x12)


def test_large_transport_is_dropped():
    engine, packet = read_sent()
    assert_dropped(engine, packet, tt=1)


def test_done_without_data_to_an_nread_is_dropped():
    engine, packet = read_sent()
    assert_dropped(engine, packet, ttype=0)


def test_done_with_data_to_an_nwrite_r_is_dropped():
    engine, packet = write_sent()
    assert_dropped(engine, packet, ttype=8, payload=bytes(8))


def test_unknown_ttype_is_dropped():
    engine, packet = write_sent()
    assert_dropped(engine, packet, ttype=1, status=7)


def test_tag_that_is_not_waiting_is_dropped():
    engine, packet = read_sent()
    assert_dropped(engine, packet, tid=(packet.tid & 0xC0) | 5)


def test_tag_beyond_the_entries_is_dropped():
    engine, packet = read_sent()
    assert_dropped(engine, packet, tid=(packet.tid & 0xC0) | 50)


def test_request_packet_is_dropped():
    engine, packet = read_sent()
    stray = Packet(FTYPE_NREAD, 0x11, 0x22, ttype=4, size=11, tid=packet.tid)
    assert not engine.receive(encode(stray))
    assert counter(engine, "UNEXPECTED_COUNT") == 1


def test_short_packet_is_dropped():
    engine, packet = read_sent()
    assert not engine.receive(bytes(4))
    assert counter(engine, "UNEXPECTED_COUNT") == 1


def test_duplicate_response_is_dropped():
    engine, packet = read_sent()
    assert respond(engine, packet)
    assert not respond(engine, packet)
    assert counter(engine, "UNEXPECTED_COUNT") == 1
    assert len(engine.r_beats) == 1


def test_response_before_the_send_is_dropped():
    engine = make_engine()
    engine.read_request(1, 0x0000_1000, 0, 3)
    queued = engine.tx[0][0]
    assert not engine.receive(encode(Packet(13, 0x11, 0x22, 3, ttype=8, tid=queued.tid,
                                            payload=bytes(8))))
    assert counter(engine, "UNEXPECTED_COUNT") == 1


# ---------------------------------------------------------------------------
# Matched responses
# ---------------------------------------------------------------------------

@pytest.mark.parametrize("ttype", [0, 8])
def test_error_with_either_ttype_matches_a_read(ttype):
    engine, packet = read_sent()
    assert respond(engine, packet, status=7, ttype=ttype, payload=bytes(8 if ttype else 0))
    assert [(beat.resp, beat.data) for beat in engine.r_beats] == [(SLVERR, 0)]
    assert counter(engine, "ERROR_COUNT") == 1
    assert engine.registers["IRQ_STATUS"] & 4


@pytest.mark.parametrize("ttype", [0, 8])
def test_error_with_either_ttype_matches_a_write(ttype):
    engine, packet = write_sent()
    assert respond(engine, packet, status=7, ttype=ttype, payload=bytes(8 if ttype else 0))
    assert engine.b_responses == [BResponse(1, SLVERR)]


def test_other_non_done_status_is_an_error():
    engine, packet = write_sent()
    assert respond(engine, packet, status=3)
    assert engine.b_responses == [BResponse(1, SLVERR)]
    assert counter(engine, "ERROR_COUNT") == 1


def test_response_given_as_beats():
    engine, packet = read_sent()
    assert engine.receive(to_beats(response_to(engine, packet)))
    assert [beat.resp for beat in engine.r_beats] == [OKAY]


def test_counters():
    engine, packet = write_sent()
    assert respond(engine, packet)
    assert (counter(engine, "REQUEST_COUNT"), counter(engine, "RESPONSE_COUNT"),
            counter(engine, "UNEXPECTED_COUNT"), counter(engine, "ERROR_COUNT")) == (1, 1, 0, 0)
