# ---------------------------------------------------------------------------
# ordering.py  tags, ordering holds, ages and the posted-write floor
# ---------------------------------------------------------------------------

from dataclasses import dataclass, field

PENDING_ENTRIES = 48
TIMEOUT_AGE     = 3


def signature(address):
    """20-bit signature of the 64-byte block of a 34-bit RapidIO address."""
    return ((address >> 6) & 0xF_FFFF) ^ ((address >> 26) & 0xFF)


@dataclass
class Entry:
    allocated: bool = False
    quarantine: bool = False
    pending: bool = False
    waiting: bool = False
    generation: int = 0
    age: int = 0
    piece: object = None

    @property
    def free(self):
        return not self.allocated and not self.quarantine


@dataclass
class Tags:
    """Pending-entry array of `count` tags."""
    count: int = PENDING_ENTRIES
    entries: list = field(default_factory=list)

    def __post_init__(self):
        self.entries = [Entry() for _ in range(self.count)]

    def __getitem__(self, tag):
        return self.entries[tag]

    def free_tag(self):
        return next((tag for tag, entry in enumerate(self.entries) if entry.free), None)

    def allocated_count(self):
        return sum(entry.allocated for entry in self.entries)

    # -----------------------------------------------------------------------
    # Holds
    # -----------------------------------------------------------------------

    def holders(self, piece):
        """Pending tags of other bursts that hold `piece` by flow or overlap."""
        if piece.local:
            return []
        found = []
        for tag, entry in enumerate(self.entries):
            other = entry.piece
            if not entry.pending or other.burst is piece.burst:
                continue
            same_flow = (other.destination, other.queue) == (piece.destination, piece.queue)
            overlap = (other.destination == piece.destination
                       and signature(other.address) == signature(piece.address))
            if same_flow or overlap:
                found.append(tag)
        return found

    # -----------------------------------------------------------------------
    # Life of a tag
    # -----------------------------------------------------------------------

    def allocate(self, tag, piece):
        entry = self.entries[tag]
        entry.generation = (entry.generation + 1) % 4
        entry.allocated = True
        entry.pending = not piece.local
        entry.waiting = False
        entry.age = 0
        entry.piece = piece
        return (entry.generation << 6) | tag

    def sent(self, tag):
        """The PHY took the last beat; an SWRITE is complete, others start waiting."""
        entry = self.entries[tag]
        if entry.piece.kind == "SWRITE":
            entry.pending = False
        else:
            entry.waiting = True
            entry.age = 0

    def complete(self, tag):
        entry = self.entries[tag]
        entry.pending = False
        entry.waiting = False

    def release(self, tag):
        self.entries[tag].allocated = False

    def tick(self):
        """Advances every age and returns the tags that time out, lowest first."""
        expired = []
        for tag, entry in enumerate(self.entries):
            if entry.waiting:
                if entry.age == TIMEOUT_AGE:
                    entry.waiting = False
                    entry.pending = False
                    entry.quarantine = True
                    entry.age = 0
                    expired.append(tag)
                else:
                    entry.age += 1
            elif entry.quarantine:
                if entry.age == TIMEOUT_AGE:
                    entry.quarantine = False
                else:
                    entry.age += 1
        return expired


# ---------------------------------------------------------------------------
# Posted-write floor
# ---------------------------------------------------------------------------

@dataclass
class Floor:
    """Queues of one window holding an SWRITE not yet shown to have arrived."""
    queues: set = field(default_factory=set)
    fence: object = None

    @property
    def queue(self):
        return min(self.queues, default=None)

    def limit(self, queue):
        return queue if not self.queues else min(queue, self.queue)

    def posted(self, queue):
        self.queues.add(queue)
        if self.fence is not None and self.fence.queue == queue:
            self.fence = None

    # A fence proves only the SWRITEs ahead of it in its own queue, since one of
    # a higher queue can still be unsent when the fence leaves. The window keeps
    # one fence, and a later one replaces it.
    def allocated(self, piece):
        if self.queues and piece.queue == self.queue:
            self.fence = piece

    def answered(self, piece):
        if piece is self.fence:
            self.queues.discard(piece.queue)
            self.fence = None
