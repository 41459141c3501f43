# ---------------------------------------------------------------------------
# splitter.py  windows and the cutting of bursts into pieces
# ---------------------------------------------------------------------------

from dataclasses import dataclass

BLOCK = 64

BURST_FIXED = 0
BURST_INCR  = 1
BURST_WRAP  = 2

# sizes allowed at each byte offset of a doubleword (interface datasheet table 3-1)
SUBDOUBLEWORD_SIZES = {
    0: (1, 2, 3, 4, 5, 6, 7, 8),
    1: (1, 7),
    2: (1, 2, 6),
    3: (1, 5),
    4: (1, 2, 4),
    5: (1, 3),
    6: (1, 2),
    7: (1,),
}


@dataclass
class Window:
    enable: bool = False
    destination: int = 0
    high: int = 0

    @classmethod
    def from_register(cls, value):
        return cls(bool(value & 1), (value >> 8) & 0xFF, (value >> 16) & 0x3F)

    def rapidio_address(self, axi_address):
        return (self.high << 28) | (axi_address & 0x0FFF_FFFF)


def window_index(axi_address):
    return (axi_address >> 28) & 0xF


# ---------------------------------------------------------------------------
# Beats and blocks of an INCR burst
# ---------------------------------------------------------------------------

def beat_addresses(address, length, size):
    """Address of each of the `length` + 1 beats; only the first can be unaligned."""
    step = 1 << size
    aligned = address & ~(step - 1)
    return [address] + [aligned + index * step for index in range(1, length + 1)]


def beat_lanes(address, size):
    """Byte strobes that a beat at `address` can carry on the 64-bit bus."""
    step = 1 << size
    first = address % 8
    end = (address & ~(step - 1)) % 8 + step
    return ((1 << end) - 1) & ~((1 << first) - 1)


def check_request(address, length, size):
    """Raises ValueError for the AXI protocol errors whose outcome is undefined."""
    if size > 3:
        raise ValueError(f"axsize {size} wider than the 64-bit bus")
    last = beat_addresses(address, length, size)[-1]
    if last >> 12 != address >> 12:
        raise ValueError(f"burst at {address:#x} crosses a 4 KB boundary")


def group_by_block(addresses):
    """Beat indices grouped by 64-byte block, in burst order."""
    groups = []
    for index, address in enumerate(addresses):
        block = address & ~(BLOCK - 1)
        if groups and groups[-1][0] == block:
            groups[-1][1].append(index)
        else:
            groups.append((block, [index]))
    return groups


# ---------------------------------------------------------------------------
# Reads
# ---------------------------------------------------------------------------

def read_region(first, end):
    """Smallest aligned 8, 16, 32 or 64-byte region holding bytes first to end - 1."""
    for length in (8, 16, 32, 64):
        base = first & ~(length - 1)
        if end <= base + length:
            return base, length
    raise ValueError(f"bytes {first:#x} to {end - 1:#x} leave one block")


# ---------------------------------------------------------------------------
# Writes
# ---------------------------------------------------------------------------

def subdoubleword_groups(strobes):
    """(offset, bytes) groups of one doubleword's strobes, lowest set byte first."""
    groups = []
    offset = 0
    while offset < 8:
        if not (strobes >> offset) & 1:
            offset += 1
            continue
        run = 0
        while offset + run < 8 and (strobes >> (offset + run)) & 1:
            run += 1
        length = max(size for size in SUBDOUBLEWORD_SIZES[offset] if size <= run)
        groups.append((offset, length))
        offset += length
    return groups


def write_pieces(strobes, first, end, bufferable):
    """Pieces of one block as (kind, offset, bytes), in address order.

    `strobes` is the 64-bit strobe mask collected over the block and bytes
    `first` to `end` - 1 (offsets in the block) are those the burst covers.
    """
    doublewords = range(first // 8, (end + 7) // 8)
    lanes = {index: (strobes >> (8 * index)) & 0xFF for index in doublewords}

    if bufferable and all(value == 0xFF for value in lanes.values()):
        return [("SWRITE", doublewords.start * 8, len(doublewords) * 8)]

    pieces = []
    run_start = None
    for index in doublewords:
        if lanes[index] == 0xFF:
            if run_start is None:
                run_start = index
            continue
        if run_start is not None:
            pieces.append(("NWRITE_R", run_start * 8, (index - run_start) * 8))
            run_start = None
        for offset, length in subdoubleword_groups(lanes[index]):
            pieces.append(("NWRITE_R", index * 8 + offset, length))
    if run_start is not None:
        pieces.append(("NWRITE_R", run_start * 8, (doublewords.stop - run_start) * 8))
    return pieces
