# ---------------------------------------------------------------------------
# packets.py  RapidIO packet encoder, decoder and beats
# ---------------------------------------------------------------------------

from dataclasses import dataclass

# ---------------------------------------------------------------------------
# Packet codes
# ---------------------------------------------------------------------------

FTYPE_NREAD    = 2
FTYPE_NWRITE_R = 5
FTYPE_SWRITE   = 6
FTYPE_RESPONSE = 13

TTYPE_NREAD    = 4
TTYPE_NWRITE_R = 5
TTYPE_NO_DATA  = 0
TTYPE_DATA     = 8

STATUS_DONE  = 0
STATUS_ERROR = 7

# ---------------------------------------------------------------------------
# Size and wdptr (interface datasheet table 5-3)
# ---------------------------------------------------------------------------

# (offset in doubleword, bytes): (size, wdptr)
SUBDOUBLEWORD_CODES = {
    (0, 1): (0, 0),  (1, 1): (1, 0),  (2, 1): (2, 0),  (3, 1): (3, 0),
    (4, 1): (0, 1),  (5, 1): (1, 1),  (6, 1): (2, 1),  (7, 1): (3, 1),
    (0, 2): (4, 0),  (4, 2): (4, 1),
    (0, 3): (5, 0),  (5, 3): (5, 1),
    (2, 2): (6, 0),  (6, 2): (6, 1),
    (0, 5): (7, 0),  (3, 5): (7, 1),
    (0, 4): (8, 0),  (4, 4): (8, 1),
    (0, 6): (9, 0),  (2, 6): (9, 1),
    (0, 7): (10, 0), (1, 7): (10, 1),
    (0, 8): (11, 0),
}

# largest payload in bytes: (size, wdptr)
DOUBLEWORD_CODES = {8: (11, 0), 16: (11, 1), 32: (12, 0), 64: (12, 1)}


def size_code(offset, length):
    """Size and wdptr of `length` bytes that start at byte `offset` of a doubleword."""
    if length <= 8:
        return SUBDOUBLEWORD_CODES[(offset % 8, length)]
    if offset % 8 or length % 8:
        raise ValueError(f"{length} bytes at offset {offset} are not whole doublewords")
    for limit, code in DOUBLEWORD_CODES.items():
        if length <= limit:
            return code
    raise ValueError(f"{length} bytes exceed one packet")


def size_extent(size, wdptr):
    """Offset in the doubleword and largest length given by size and wdptr."""
    for (offset, length), code in SUBDOUBLEWORD_CODES.items():
        if code == (size, wdptr):
            return offset, length
    for length, code in DOUBLEWORD_CODES.items():
        if code == (size, wdptr):
            return 0, length
    raise ValueError(f"reserved size {size} with wdptr {wdptr}")


# ---------------------------------------------------------------------------
# Packet
# ---------------------------------------------------------------------------

@dataclass
class Packet:
    """One RapidIO packet as its logical and transport fields."""
    ftype: int
    destination: int
    source: int
    priority: int = 0
    crf: int = 0
    tt: int = 0
    ttype: int = 0
    size: int = 0
    status: int = 0
    tid: int = 0
    address: int = 0
    wdptr: int = 0
    payload: bytes = b""

    @property
    def kind(self):
        return {FTYPE_NREAD: "NREAD", FTYPE_NWRITE_R: "NWRITE_R",
                FTYPE_SWRITE: "SWRITE", FTYPE_RESPONSE: "RESPONSE"}.get(self.ftype, "OTHER")

    def defined_mask(self):
        """Bytes of the encoded packet that carry defined values (0xFF) or not (0x00)."""
        mask = bytearray(b"\xff" * len(encode(self)))
        if self.ftype == FTYPE_NWRITE_R and self.size < 11:
            offset, length = size_extent(self.size, self.wdptr)
            for lane in range(8):
                if not offset <= lane < offset + length:
                    mask[10 + lane] = 0
        return bytes(mask)


def request_packet(kind, destination, source, queue, tid, address, size=0, wdptr=0, payload=b""):
    """Request packet of a piece in queue `queue` (0 to 3)."""
    priority = min(queue, 2)
    crf = 1 if queue == 3 else 0
    if kind == "NREAD":
        return Packet(FTYPE_NREAD, destination, source, priority, crf, ttype=TTYPE_NREAD,
                      size=size, tid=tid, address=address, wdptr=wdptr)
    if kind == "NWRITE_R":
        return Packet(FTYPE_NWRITE_R, destination, source, priority, crf, ttype=TTYPE_NWRITE_R,
                      size=size, tid=tid, address=address, wdptr=wdptr, payload=payload)
    if kind == "SWRITE":
        return Packet(FTYPE_SWRITE, destination, source, priority, crf, address=address,
                      payload=payload)
    raise ValueError(f"no request packet for kind {kind}")


def response_packet(destination, source, tid, status=STATUS_DONE, payload=None, priority=3):
    """RESPONSE packet, with data when `payload` is given."""
    ttype = TTYPE_NO_DATA if payload is None else TTYPE_DATA
    return Packet(FTYPE_RESPONSE, destination, source, priority, ttype=ttype, status=status,
                  tid=tid, payload=payload or b"")


# ---------------------------------------------------------------------------
# Byte layout (interface datasheet tables 5-1 and 5-2)
# ---------------------------------------------------------------------------

def address_word(address, wdptr):
    return (address & 0xFFFF_FFF8) | (wdptr << 2) | ((address >> 32) & 3)


def encode(packet):
    """Bytes of a packet in wire order, ackID and CRC sent as zero."""
    header = bytes([packet.crf & 1,
                    (packet.priority & 3) << 6 | (packet.tt & 3) << 4 | packet.ftype,
                    packet.destination & 0xFF,
                    packet.source & 0xFF])
    crc = bytes(2)

    if packet.ftype in (FTYPE_NREAD, FTYPE_NWRITE_R):
        body = bytes([packet.ttype << 4 | packet.size, packet.tid & 0xFF])
        body += address_word(packet.address, packet.wdptr).to_bytes(4, "big")
        return header + body + packet.payload + crc

    if packet.ftype == FTYPE_SWRITE:
        body = address_word(packet.address, 0).to_bytes(4, "big")
        return header + body + packet.payload + crc + bytes(2)

    if packet.ftype == FTYPE_RESPONSE:
        body = bytes([packet.ttype << 4 | packet.status, packet.tid & 0xFF])
        return header + body + packet.payload + crc

    raise ValueError(f"no layout for ftype {packet.ftype}")


def decode(data):
    """Packet from its wire bytes; raises ValueError on a packet too short for its type."""
    data = bytes(data)
    if len(data) < 8:
        raise ValueError(f"packet of {len(data)} bytes")

    packet = Packet(ftype=data[1] & 0xF, destination=data[2], source=data[3],
                    priority=data[1] >> 6, crf=data[0] & 1, tt=(data[1] >> 4) & 3)

    if packet.ftype in (FTYPE_NREAD, FTYPE_NWRITE_R):
        if len(data) < 12:
            raise ValueError(f"request of {len(data)} bytes")
        word = int.from_bytes(data[6:10], "big")
        packet.ttype, packet.size, packet.tid = data[4] >> 4, data[4] & 0xF, data[5]
        packet.address = ((word & 3) << 32) | (word & 0xFFFF_FFF8)
        packet.wdptr = (word >> 2) & 1
        packet.payload = data[10:-2]

    elif packet.ftype == FTYPE_SWRITE:
        if len(data) < 12:
            raise ValueError(f"SWRITE of {len(data)} bytes")
        word = int.from_bytes(data[4:8], "big")
        packet.address = ((word & 3) << 32) | (word & 0xFFFF_FFF8)
        packet.payload = data[8:-4]

    elif packet.ftype == FTYPE_RESPONSE:
        packet.ttype, packet.status, packet.tid = data[4] >> 4, data[4] & 0xF, data[5]
        packet.payload = data[6:-2]

    return packet


# ---------------------------------------------------------------------------
# Beats (64 bits, first byte in bits [63:56])
# ---------------------------------------------------------------------------

@dataclass
class Beat:
    data: int
    sop: bool
    eop: bool
    half: bool = False


def to_beats(data):
    """Beats of a packet of 4k bytes; a trailing half beat leaves bits [31:0] zero."""
    if len(data) % 4:
        raise ValueError(f"packet of {len(data)} bytes is not whole words")
    count = (len(data) + 7) // 8
    beats = []
    for index in range(count):
        chunk = data[8 * index:8 * index + 8]
        beats.append(Beat(int.from_bytes(chunk.ljust(8, b"\0"), "big"),
                          sop=index == 0, eop=index == count - 1,
                          half=index == count - 1 and len(chunk) == 4))
    return beats


def from_beats(beats):
    """Bytes of a packet from its beats."""
    data = b""
    for beat in beats:
        chunk = beat.data.to_bytes(8, "big")
        data += chunk[:4] if beat.eop and beat.half else chunk
    return data
