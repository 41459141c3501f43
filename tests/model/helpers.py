# ---------------------------------------------------------------------------
# helpers.py  common set-up and PHY responder for the model tests
# ---------------------------------------------------------------------------

from toe_model import Engine, Packet, encode
from toe_model.engine import REGISTERS
from toe_model.packets import FTYPE_RESPONSE, STATUS_DONE, TTYPE_DATA, TTYPE_NO_DATA, size_extent

SOURCE      = 0x11
DESTINATION = 0x22
HIGH        = 0x23


def window_value(destination=DESTINATION, high=HIGH, enable=1):
    return enable | (destination << 8) | (high << 16)


def make_engine(windows=None, source=SOURCE, **options):
    """Engine past its quarantine, with SOURCE_ID set and windows enabled."""
    engine = Engine(**options)
    for _ in range(8):
        engine.tick()
    engine.write_register(0x008, source)
    for index, value in (windows or {0: window_value(), 2: window_value()}).items():
        engine.write_register(0x080 + 4 * index, value)
    return engine


def send(engine):
    engine.credit(15)
    return engine.send()


def send_all(engine):
    packets = []
    while (packet := send(engine)) is not None:
        packets.append(packet)
    return packets


def read_payload(request, count=None):
    """Read data in which each doubleword holds its own RapidIO address."""
    if count is None:
        count = size_extent(request.size, request.wdptr)[1] // 8
    return b"".join((request.address + 8 * index).to_bytes(8, "little") for index in range(count))


def response_to(engine, request, status=STATUS_DONE, payload=None, source=None,
                destination=None, tid=None, ttype=None, tt=0):
    """Encoded RESPONSE to a request packet, with each field open to change."""
    if ttype is None:
        ttype = TTYPE_DATA if request.kind == "NREAD" and status == STATUS_DONE else TTYPE_NO_DATA
    if payload is None:
        payload = read_payload(request) if ttype == TTYPE_DATA else b""
    packet = Packet(FTYPE_RESPONSE,
                    engine.registers["SOURCE_ID"] if destination is None else destination,
                    request.destination if source is None else source,
                    priority=3, tt=tt, ttype=ttype, status=status,
                    tid=request.tid if tid is None else tid, payload=payload)
    return encode(packet)


def respond(engine, request, **fields):
    return engine.receive(response_to(engine, request, **fields))


def write_burst(engine, id, address, beats, size=3, cache=0, qos=0, burst=1):
    """AW and its W beats given as (data, strobes) pairs."""
    engine.write_request(id, address, len(beats) - 1, size, burst=burst, cache=cache, qos=qos)
    for number, (data, strobes) in enumerate(beats):
        engine.write_beat(data, strobes, number == len(beats) - 1)


def counter(engine, name):
    address = next(key for key, value in REGISTERS.items() if value[0] == name)
    return engine.read_register(address)[0]


def serve(engine):
    """Sends every packet and answers each request at once with DONE."""
    packets = []
    while (packet := send(engine)) is not None:
        packets.append(packet)
        if packet.kind != "SWRITE":
            assert respond(engine, packet)
    return packets
