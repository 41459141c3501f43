# ---------------------------------------------------------------------------
# engine.py  transaction-level model of the toe block
# ---------------------------------------------------------------------------

from collections import deque
from dataclasses import dataclass, field

from .ordering import PENDING_ENTRIES, Floor, Tags
from .packets import (DOUBLEWORD_CODES, FTYPE_RESPONSE, STATUS_DONE, TTYPE_DATA,
                      TTYPE_NO_DATA, Beat, Packet, decode, from_beats, request_packet,
                      size_code)
from .splitter import (BLOCK, BURST_INCR, Window, beat_addresses, beat_lanes, check_request,
                       group_by_block, read_region, window_index, write_pieces)

OKAY   = 0
SLVERR = 2
DECERR = 3

PAYLOAD_SLOTS      = 32
QUARANTINE_TICKS   = 8
CREDIT_LIMIT       = 15

IRQ_TIMEOUT    = 1 << 0
IRQ_UNEXPECTED = 1 << 1
IRQ_ERROR      = 1 << 2


def worst_status(statuses):
    """Worst AXI response: DECERR over SLVERR over OKAY."""
    return max(statuses, default=OKAY)


# ---------------------------------------------------------------------------
# Registers (interface datasheet section 7)
# ---------------------------------------------------------------------------

ID_VALUE = 0x544F_0100

# address: (name, writable bits, reset value)
REGISTERS = {
    0x000: ("ID",                   0,           ID_VALUE),
    0x004: ("CONFIG",               0,           None),
    0x008: ("SOURCE_ID",            0x0000_00FF, 0),
    0x00C: ("TIMEOUT",              0x000F_FFFF, 0x0000_03FF),
    0x010: ("WATERMARK",            0x0000_FFFF, 0x0000_0123),
    0x014: ("STATUS",               0,           None),
    0x018: ("IRQ_STATUS",           0,           0),
    0x01C: ("IRQ_ENABLE",           0x0000_0007, 0),
    0x020: ("TIMEOUT_COUNT",        0,           0),
    0x024: ("UNEXPECTED_COUNT",     0,           0),
    0x028: ("ERROR_COUNT",          0,           0),
    0x02C: ("REQUEST_COUNT",        0,           0),
    0x030: ("RESPONSE_COUNT",       0,           0),
    0x034: ("LAST_TIMEOUT",         0,           0),
    0x038: ("LAST_TIMEOUT_ADDRESS", 0,           0),
    0x03C: ("LATENCY_LAST",         0,           0),
    0x040: ("LATENCY_MAX",          0,           0),
}
for _window in range(16):
    REGISTERS[0x080 + 4 * _window] = (f"WINDOW{_window}", 0x003F_FF01, 0)

COUNTERS = {"TIMEOUT_COUNT", "UNEXPECTED_COUNT", "ERROR_COUNT", "REQUEST_COUNT",
            "RESPONSE_COUNT", "LATENCY_MAX"}


# ---------------------------------------------------------------------------
# Transactions
# ---------------------------------------------------------------------------

@dataclass
class RBeat:
    id: int
    data: int
    resp: int
    last: bool


@dataclass
class BResponse:
    id: int
    resp: int


@dataclass(eq=False)
class Burst:
    """One accepted AXI request."""
    channel: str
    id: int
    address: int
    length: int
    size: int
    burst: int
    cache: int
    qos: int
    beats: list = field(default_factory=list)
    window: int = None
    destination: int = 0
    rapidio_base: int = 0
    status: int = None
    next_beat: int = 0
    pieces_made: int = 0
    head: object = None
    remaining: int = 0
    last_allocated: bool = False
    worst: int = OKAY

    @property
    def local(self):
        return self.status != OKAY

    @property
    def end(self):
        step = 1 << self.size
        return (self.address & ~(step - 1)) + (self.length + 1) * step

    def rapidio_address(self, axi_address):
        return self.rapidio_base | (axi_address & 0x0FFF_FFFF)


@dataclass(eq=False)
class Block:
    """A 64-byte block of write data held in a payload slot."""
    address: int
    slot: int
    data: bytearray = field(default_factory=lambda: bytearray(BLOCK))
    strobes: int = 0
    unsent: int = 0
    queue: int = None


@dataclass(eq=False)
class Piece:
    burst: Burst
    kind: str
    first: bool
    last: bool
    axi_address: int
    status: int = OKAY
    address: int = 0
    queue: int = 0
    size: int = 0
    wdptr: int = 0
    payload: bytes = b""
    beats: list = field(default_factory=list)
    region_offset: int = 0
    block: Block = None
    tag: int = None
    tid: int = None
    complete: bool = False
    data: list = None

    @property
    def local(self):
        return self.kind == "LOCAL"

    @property
    def destination(self):
        return self.burst.destination


# ---------------------------------------------------------------------------
# Engine
# ---------------------------------------------------------------------------

class Engine:
    """The toe block seen at its AXI, PHY and register interfaces.

    Requests and W beats queue until the block can take them, as if the
    masters held them valid. R beats and B responses are taken at once and
    collected in `r_beats` and `b_responses`.
    """

    def __init__(self, entries=PENDING_ENTRIES, slots=PAYLOAD_SLOTS):
        self.entries = entries
        self.slots = slots
        self.r_beats = []
        self.b_responses = []
        self.core_reset()

    # -----------------------------------------------------------------------
    # Resets
    # -----------------------------------------------------------------------

    def core_reset(self):
        """Abandons every transaction and starts the quarantine."""
        self.registers = {name: reset for name, _, reset in REGISTERS.values()}
        self.tags = Tags(self.entries)
        self.floors = [Floor() for _ in range(16)]
        self.free_slots = list(range(self.slots))
        self.credits = 0
        self.quarantine_ticks = QUARANTINE_TICKS

        self.aw_queue = deque()
        self.w_queue = deque()
        self.ar_queue = deque()
        self.open_block = None
        self.pieces = {"write": deque(), "read": deque()}
        self.next_side = "write"
        self.tx = [deque() for _ in range(4)]
        self.read_lists = [deque() for _ in range(16)]
        self.write_lists = [deque() for _ in range(16)]

    def apb_reset(self):
        """The core keeps running and its registers keep their values."""

    # -----------------------------------------------------------------------
    # Registers
    # -----------------------------------------------------------------------

    def read_register(self, address):
        """Returns (value, pslverr)."""
        address &= 0xFFC
        if address not in REGISTERS:
            return 0, True
        name = REGISTERS[address][0]
        if name == "CONFIG":
            return (self.slots << 8) | self.entries, False
        if name == "STATUS":
            return (self.credits | (self.quarantine << 4) | (self.tags.allocated_count() << 8)
                    | (len(self.free_slots) << 16)), False
        return self.registers[name], False

    def write_register(self, address, value):
        """Returns pslverr."""
        address &= 0xFFC
        if address not in REGISTERS:
            return True
        name, writable, _ = REGISTERS[address]
        if name in COUNTERS:
            self.registers[name] = 0
        elif name == "IRQ_STATUS":
            self.registers[name] &= ~value
        elif writable:
            self.registers[name] = value & writable
        self._advance()
        return False

    @property
    def irq(self):
        return bool(self.registers["IRQ_STATUS"] & self.registers["IRQ_ENABLE"])

    @property
    def quarantine(self):
        return self.quarantine_ticks > 0

    def window(self, index):
        return Window.from_register(self.registers[f"WINDOW{index}"])

    def _count(self, name, irq=0):
        self.registers[name] = (self.registers[name] + 1) & 0xFFFF_FFFF
        self.registers["IRQ_STATUS"] |= irq

    # -----------------------------------------------------------------------
    # AXI
    # -----------------------------------------------------------------------

    def write_request(self, id, address, length=0, size=3, burst=BURST_INCR, cache=0, qos=0,
                      lock=0):
        self.aw_queue.append(self._burst("write", id, address, length, size, burst, cache, qos))
        self._advance()

    def write_beat(self, data, strobes=0xFF, last=False):
        self.w_queue.append((data, strobes, last))
        self._advance()

    def read_request(self, id, address, length=0, size=3, burst=BURST_INCR, qos=0, lock=0):
        self.ar_queue.append(self._burst("read", id, address, length, size, burst, 0, qos))
        self._advance()

    def _burst(self, channel, id, address, length, size, burst, cache, qos):
        if burst == BURST_INCR:
            check_request(address, length, size)
        return Burst(channel, id, address, length, size, burst, cache, qos,
                     beats=beat_addresses(address, length, size))

    def _accept(self, burst):
        """Looks up the window of a request as the block accepts it."""
        burst.window = window_index(burst.address)
        window = self.window(burst.window)
        burst.destination = window.destination
        burst.rapidio_base = window.rapidio_address(0)
        burst.status = OKAY
        if not window.enable:
            burst.status = DECERR
        elif burst.burst != BURST_INCR:
            burst.status = SLVERR

    # -----------------------------------------------------------------------
    # PHY
    # -----------------------------------------------------------------------

    def credit(self, count=1):
        self.credits = min(self.credits + count, CREDIT_LIMIT)
        self._advance()

    def send(self):
        """The PHY takes the next eligible request packet; returns it or None."""
        watermark = self.registers["WATERMARK"]
        for queue in (3, 2, 1, 0):
            if not self.tx[queue] or self.credits <= (watermark >> (4 * queue)) & 0xF:
                continue
            piece = self.tx[queue].popleft()
            self.credits -= 1
            self._count("REQUEST_COUNT")
            packet = request_packet(piece.kind, piece.destination, self.registers["SOURCE_ID"],
                                    piece.queue, piece.tid, piece.address, piece.size,
                                    piece.wdptr, piece.payload)

            self.tags.sent(piece.tag)
            if piece.kind == "SWRITE":
                self._complete(piece, OKAY)
            block = piece.block
            if block is not None:
                block.unsent -= 1
                if block.unsent == 0:
                    self.free_slots.append(block.slot)
                    self.free_slots.sort()
            self._advance()
            return packet
        return None

    def receive(self, packet):
        """A response packet as bytes, beats or a Packet."""
        if isinstance(packet, list) and packet and isinstance(packet[0], Beat):
            packet = from_beats(packet)
        if not self.quarantine:
            try:
                parsed = packet if isinstance(packet, Packet) else decode(packet)
            except ValueError:
                parsed = None
            if parsed is not None and self._match(parsed):
                self._advance()
                return True
        self._count("UNEXPECTED_COUNT", IRQ_UNEXPECTED)
        return False

    def _match(self, packet):
        if packet.ftype != FTYPE_RESPONSE or packet.tt != 0:
            return False
        if packet.destination != self.registers["SOURCE_ID"]:
            return False
        tag, generation = packet.tid & 0x3F, packet.tid >> 6
        if tag >= self.entries:
            return False
        entry = self.tags[tag]
        if not entry.waiting or entry.generation != generation:
            return False
        piece = entry.piece
        if packet.source != piece.destination:
            return False

        error = packet.status != STATUS_DONE
        if error:
            fits = packet.ttype in (TTYPE_NO_DATA, TTYPE_DATA)
        elif piece.kind == "NREAD":
            fits = packet.ttype == TTYPE_DATA
        else:
            fits = packet.ttype == TTYPE_NO_DATA
        if not fits:
            return False

        self._count("RESPONSE_COUNT")
        if error:
            self._count("ERROR_COUNT", IRQ_ERROR)
        self.floors[piece.burst.window].answered(piece)

        data = None
        if piece.kind == "NREAD" and not error:
            payload = packet.payload
            data = [int.from_bytes(payload[8 * index:8 * index + 8], "little")
                    for index in range(len(payload) // 8)]
        self._complete(piece, SLVERR if error else OKAY, data)
        return True

    def tick(self):
        """One timeout tick (every TIMEOUT.PRESCALE + 1 cycles)."""
        if self.quarantine_ticks:
            self.quarantine_ticks -= 1
        for tag in self.tags.tick():
            piece = self.tags[tag].piece
            write = piece.burst.channel == "write"
            self.registers["LAST_TIMEOUT"] = (piece.tid | (piece.burst.id << 8) | (write << 12)
                                              | (1 << 16))
            self.registers["LAST_TIMEOUT_ADDRESS"] = piece.axi_address
            self._count("TIMEOUT_COUNT", IRQ_TIMEOUT)
            self._complete(piece, SLVERR)
        self._advance()

    # -----------------------------------------------------------------------
    # Request side
    # -----------------------------------------------------------------------

    def _advance(self):
        while self._take_reads() | self._take_writes() | self._allocate() | self._respond():
            pass

    def _take_reads(self):
        progress = False
        while not self.quarantine and self.ar_queue:
            burst = self.ar_queue.popleft()
            self._accept(burst)
            groups = group_by_block(burst.beats)
            for number, (block, indices) in enumerate(groups):
                piece = Piece(burst, "LOCAL", number == 0, number == len(groups) - 1,
                              axi_address=burst.beats[indices[0]], status=burst.status,
                              beats=[burst.beats[index] for index in indices])
                if not burst.local:
                    first = max(burst.address, block) - block
                    end = min(burst.end, block + BLOCK) - block
                    offset, length = read_region(first, end)
                    piece.kind = "NREAD"
                    piece.region_offset = offset
                    piece.address = burst.rapidio_address(block + offset)
                    piece.size, piece.wdptr = DOUBLEWORD_CODES[length]
                self.pieces["read"].append(piece)
            progress = True
        return progress

    def _take_writes(self):
        progress = False
        while not self.quarantine and self.aw_queue and self.w_queue:
            burst = self.aw_queue[0]
            if burst.status is None:
                self._accept(burst)
            address = burst.beats[burst.next_beat]
            data, strobes, last = self.w_queue[0]

            if not burst.local:
                if strobes & ~beat_lanes(address, burst.size) & 0xFF:
                    raise ValueError(f"strobes {strobes:#04x} outside the beat at {address:#x}")
                if self.open_block is None:
                    if not self.free_slots:
                        break
                    self.open_block = Block(address & ~(BLOCK - 1), self.free_slots.pop(0))
                block = self.open_block
                for lane in range(8):
                    if (strobes >> lane) & 1:
                        block.data[(address & 0x38) + lane] = (data >> (8 * lane)) & 0xFF
                block.strobes |= (strobes & 0xFF) << (address & 0x38)

            self.w_queue.popleft()
            burst.next_beat += 1
            final = burst.next_beat > burst.length
            if bool(last) != final:
                raise ValueError(f"wlast {int(bool(last))} on beat {burst.next_beat - 1}"
                                 f" of {burst.length + 1}")
            if not burst.local:
                ends_block = final or (burst.beats[burst.next_beat] ^ address) & ~(BLOCK - 1)
                if ends_block:
                    self._cut_block(burst, final)
            elif final:
                self._add_write_piece(Piece(burst, "LOCAL", True, True, burst.address,
                                            status=burst.status))
            if final:
                self.aw_queue.popleft()
            progress = True
        return progress

    def _cut_block(self, burst, final):
        block, self.open_block = self.open_block, None
        first = max(burst.address, block.address) - block.address
        end = min(burst.end, block.address + BLOCK) - block.address
        layout = write_pieces(block.strobes, first, end, burst.cache & 1)

        if not layout:
            self.free_slots.append(block.slot)
            self.free_slots.sort()
            if final:
                self._add_write_piece(Piece(burst, "LOCAL", burst.pieces_made == 0, True,
                                            block.address + first))
            return

        block.unsent = len(layout)
        for number, (kind, offset, length) in enumerate(layout):
            doubleword = offset & ~7
            size, wdptr = (0, 0) if kind == "SWRITE" else size_code(offset, length)
            if length < 8:
                payload = bytearray(8)
                payload[offset - doubleword:offset - doubleword + length] = \
                    block.data[offset:offset + length]
            else:
                payload = block.data[offset:offset + length]
            self._add_write_piece(Piece(
                burst, kind, burst.pieces_made == 0, final and number == len(layout) - 1,
                axi_address=block.address + offset,
                address=burst.rapidio_address(block.address + doubleword),
                size=size, wdptr=wdptr, payload=bytes(payload), block=block))

    def _add_write_piece(self, piece):
        piece.burst.pieces_made += 1
        self.pieces["write"].append(piece)

    def _allocate(self):
        """Allocates tags to the pieces at the heads of the two sides, alternating."""
        progress = False
        moved = True
        while moved:
            moved = False
            other = "read" if self.next_side == "write" else "write"
            for side in (self.next_side, other):
                if self.pieces[side] and self._try_allocate(self.pieces[side][0]):
                    self.pieces[side].popleft()
                    self.next_side = "read" if side == "write" else "write"
                    moved = progress = True
                    break
        return progress

    def _try_allocate(self, piece):
        burst = piece.burst
        floor = self.floors[burst.window]
        block = piece.block
        if not piece.local:
            # The pieces of a block share its payload slot, which is freed when the
            # last of them is sent. They stay in the queue of the first piece so
            # that they are sent in order, even when the floor rises between them.
            if block is not None and block.queue is not None:
                piece.queue = block.queue
            else:
                piece.queue = floor.limit(burst.qos >> 2)
            if self.tags.holders(piece):
                return False
        tag = self.tags.free_tag()
        if tag is None:
            return False
        piece.tag = tag
        piece.tid = self.tags.allocate(tag, piece)
        if block is not None:
            block.queue = piece.queue

        if burst.channel == "read":
            self.read_lists[burst.id].append(piece)
        else:
            if piece.first:
                burst.head = piece
                self.write_lists[burst.id].append(burst)
            burst.remaining += 1
            burst.last_allocated = piece.last

        if piece.local:
            self._complete(piece, piece.status)
        else:
            if piece.kind == "SWRITE":
                floor.posted(piece.queue)
            else:
                floor.allocated(piece)
            self.tx[piece.queue].append(piece)
        return True

    # -----------------------------------------------------------------------
    # Completion and AXI responses
    # -----------------------------------------------------------------------

    def _complete(self, piece, status, data=None):
        self.tags.complete(piece.tag)
        piece.complete = True
        piece.status = status
        piece.data = data
        burst = piece.burst
        if burst.channel == "write":
            burst.worst = worst_status([burst.worst, status])
            burst.remaining -= 1
            if piece is not burst.head:
                self.tags.release(piece.tag)

    def _respond(self):
        progress = False
        for id in range(16):
            reads = self.read_lists[id]
            while reads and reads[0].complete:
                piece = reads.popleft()
                for number, address in enumerate(piece.beats):
                    self.r_beats.append(RBeat(id, self._read_data(piece, address), piece.status,
                                              piece.last and number == len(piece.beats) - 1))
                self.tags.release(piece.tag)
                progress = True

            writes = self.write_lists[id]
            while writes and writes[0].last_allocated and writes[0].remaining == 0:
                burst = writes.popleft()
                self.b_responses.append(BResponse(id, burst.worst))
                self.tags.release(burst.head.tag)
                progress = True
        return progress

    @staticmethod
    def _read_data(piece, address):
        """Doubleword of an R beat; None where a short response left it undefined."""
        if piece.status != OKAY:
            return 0
        index = ((address % BLOCK) - piece.region_offset) // 8
        return piece.data[index] if index < len(piece.data) else None
