"""Reference model of Viterbo-SPE for the testbench checks."""

from dataclasses import dataclass, field

LBA_BITS = 42
LBA_LIMIT = 1 << LBA_BITS
LBA_MASK = LBA_LIMIT - 1
NO_PREFETCH = LBA_MASK                 # prefetch end of a stopped stream
UNIT_SECTORS = 32768
UNIT_LIMIT = 1 << 25                   # base plus size, in units
SLOTS_PER_SECTOR = 8
BEATS_PER_SLOT = 8

KIND_DATA = 0
KIND_HEADER = 1
KIND_READBACK = 2
KIND_ERROR = 3

# Revision 0 is every released level, revision 1 the compact derivative's
# first metal revision (viterbo_spe_compact_meco).
REVISIONS = (0, 1)


# VOLUME TABLE

@dataclass(frozen=True)
class Volume:
    base: int
    size: int
    members: int
    chunk_shift: int
    raid6: bool = False
    degraded: bool = False
    failed: int = 0

    @property
    def data_members(self):
        return self.members - 1 - int(self.raid6)

    @property
    def chunk_sectors(self):
        return 1 << self.chunk_shift

    @classmethod
    def from_word(cls, word):
        return cls(base=word & 0x1FFFFFF,
                   size=(word >> 25) & 0x1FFFFFF,
                   members=((word >> 50) & 0xF) + 1,
                   chunk_shift=(word >> 54) & 0x7,
                   raid6=bool((word >> 57) & 1),
                   degraded=bool((word >> 58) & 1),
                   failed=(word >> 59) & 0xF)

    def word(self):
        return (self.base
                | self.size << 25
                | (self.members - 1) << 50
                | self.chunk_shift << 54
                | int(self.raid6) << 57
                | int(self.degraded) << 58
                | self.failed << 59)


def volume_write_accepted(word):
    volume = Volume.from_word(word)
    if volume.members < (4 if volume.raid6 else 3):
        return False
    if volume.degraded and volume.failed >= volume.members:
        return False
    if volume.base + volume.size > UNIT_LIMIT:
        return False
    return True


# REGISTERS

REGISTER_WIDTHS = {0: 4, 1: 16, 2: 8, 3: 20, 4: 24, 5: 4, 6: 64}
REGISTER_RESET = {0: 2, 1: 1024, 2: 16, 3: 2048, 4: 0x100000, 5: 0, 6: 0}
REVISION_INDEX = 7
COUNTER_FIRST = 8


class Registers:
    """Register space 1. Index 7 gives the revision on revision 1. Revision 0
    leaves it unused, and it reads 0 there."""

    def __init__(self, revision=0):
        if revision not in REVISIONS:
            raise ValueError(f"unknown revision {revision}")
        self.revision = revision
        self.values = dict(REGISTER_RESET)
        self.counters = [0] * 8

    def write(self, index, data):
        # Index 7, the counters and unused indexes ignore a write and count
        # nothing.
        if index in REGISTER_WIDTHS:
            self.values[index] = data & ((1 << REGISTER_WIDTHS[index]) - 1)

    def read(self, index):
        if index in self.values:
            return self.values[index]
        if index == REVISION_INDEX:
            return self.revision
        if COUNTER_FIRST <= index < COUNTER_FIRST + len(self.counters):
            return self.counters[index - COUNTER_FIRST]
        return 0


# GEOMETRY

@dataclass(frozen=True)
class Location:
    chunk: int
    offset: int
    stripe: int
    index: int
    parity: int
    q: object
    member: int
    member_sector: int


def parity_member(volume, stripe):
    return volume.members - 1 - stripe % volume.members


def q_member(volume, stripe):
    if not volume.raid6:
        return None
    return (parity_member(volume, stripe) + 1) % volume.members


def data_member(volume, stripe, index):
    first = parity_member(volume, stripe) + 1 + int(volume.raid6)
    return (first + index) % volume.members


def locate(volume, lba):
    chunk = lba >> volume.chunk_shift
    offset = lba & (volume.chunk_sectors - 1)
    stripe, index = divmod(chunk, volume.data_members)
    sector = volume.base * UNIT_SECTORS + stripe * volume.chunk_sectors + offset
    return Location(chunk=chunk,
                    offset=offset,
                    stripe=stripe,
                    index=index,
                    parity=parity_member(volume, stripe),
                    q=q_member(volume, stripe),
                    member=data_member(volume, stripe, index),
                    member_sector=sector)


def member_address(member_sector, slot):
    return member_sector * SLOTS_PER_SECTOR + slot


def stripe_inside(volume, stripe):
    return (stripe + 1) * volume.chunk_sectors <= volume.size * UNIT_SECTORS


def stripe_end_lba(volume, stripe):
    return (stripe + 1) * volume.data_members * volume.chunk_sectors


def rebuild_members(volume, stripe):
    """Members read for a chunk on the failed member, ascending."""
    q = q_member(volume, stripe)
    return [m for m in range(volume.members)
            if m != volume.failed and m != q]


def needs_rebuild(volume, location):
    return volume.degraded and location.member == volume.failed


# REQUEST SPLITTING

@dataclass
class Command:
    member: int
    address: int
    rebuild: bool
    missing: int


@dataclass
class Slot:
    lba: int
    sector_slot: int
    first: bool
    last: bool
    commands: list


@dataclass
class Chunk:
    member: int
    member_sector: int
    sectors: int
    rebuild: bool
    first: bool
    last: bool
    lba: int


@dataclass
class Request:
    volume: int
    start_lba: int
    end_lba: int
    chunks: list = field(default_factory=list)
    slots: list = field(default_factory=list)


def split_request(volume_number, volume, start_lba):
    start = locate(volume, start_lba)
    end = min(stripe_end_lba(volume, start.stripe), LBA_LIMIT)
    request = Request(volume_number, start_lba, end)

    lba = start_lba
    while lba < end:
        location = locate(volume, lba)
        sectors = volume.chunk_sectors - location.offset
        rebuild = needs_rebuild(volume, location)
        request.chunks.append(Chunk(member=location.member,
                                    member_sector=location.member_sector,
                                    sectors=sectors,
                                    rebuild=rebuild,
                                    first=lba == start_lba,
                                    last=lba + sectors == end,
                                    lba=lba))

        if rebuild:
            readers = rebuild_members(volume, location.stripe)
        else:
            readers = [location.member]
        for sector in range(sectors):
            for sector_slot in range(SLOTS_PER_SECTOR):
                address = member_address(location.member_sector + sector,
                                         sector_slot)
                commands = [Command(member, address, rebuild,
                                    volume.failed if rebuild else 0)
                            for member in readers]
                request.slots.append(Slot(lba + sector, sector_slot,
                                          False, False, commands))
        lba += sectors

    request.slots[0].first = True
    request.slots[-1].last = True
    return request


def map_prefetch(volume, start_lba, active):
    """Returns (request or None, new prefetch end, register 15 counted)."""
    location = locate(volume, start_lba)
    if not active or not stripe_inside(volume, location.stripe):
        return None, NO_PREFETCH, True
    request = split_request(0, volume, start_lba)
    if request.end_lba == LBA_LIMIT:
        return request, NO_PREFETCH, True
    # A stripe ending at 2^42 - 1 writes back the stop mark without a count.
    return request, request.end_lba, False


# MEMBER COMMAND AND COMPLETION TAG

def command_word(command, epoch, slot, volume):
    return (command.member << 68
            | (command.address & ((1 << 43) - 1)) << 25
            | epoch << 21
            | slot << 12
            | int(command.rebuild) << 11
            | command.missing << 7
            | (volume.members - 1) << 3
            | int(volume.raid6) << 2)


def completion_tag(epoch, slot, beat):
    return epoch << 12 | slot << 3 | beat


# STREAM DETECTOR

class AgeTimer:
    """The age step. The count is compared with the interval rather than
    reloaded, so a new interval takes effect at once. Interval 0 gives one
    step every 65,536 cycles on revision 0 and none on revision 1, while the
    count runs on."""

    def __init__(self, interval=1024, revision=0):
        if revision not in REVISIONS:
            raise ValueError(f"unknown revision {revision}")
        self.interval = interval
        self.revision = revision
        self.count = 0

    def step(self):
        """One cycle: True when the age step is taken."""
        elapsed = self.count >= ((self.interval - 1) & 0xFFFF)
        self.count = 0 if elapsed else (self.count + 1) & 0xFFFF
        return elapsed and (self.interval != 0 or self.revision == 0)


@dataclass
class Entry:
    valid: bool = False
    volume: int = 0
    next_lba: int = 0
    prefetch_end: int = 0
    hits: int = 0
    age: int = 0
    pending: bool = False
    generation: int = 0
    closing: bool = False


@dataclass
class Offer:
    entry: int
    generation: int
    volume: int
    start_lba: int


class StreamDetector:
    def __init__(self, entries=12, confirm=2, age_limit=16, depth=2048,
                 interval=1024, revision=0):
        self.entries = [Entry() for _ in range(entries)]
        self.confirm = confirm
        self.age_limit = age_limit
        self.depth = depth
        self.timer = AgeTimer(interval, revision)
        self.scan_pointer = 0
        self.not_tracked = 0

    def match(self, volume, lba):
        for index, entry in enumerate(self.entries):
            if entry.valid and entry.volume == volume and entry.next_lba == lba:
                return index
        return None

    def victim(self):
        for index, entry in enumerate(self.entries):
            if not entry.valid:
                return index
            if entry.age >= self.age_limit and not entry.pending:
                return index
        return None

    def step(self, read=None, age_tick=False):
        """One cycle: an optional read (volume, lba, count) and an age step."""
        touched = None
        result = None
        if read is not None:
            volume, lba, count = read
            index = self.match(volume, lba)
            if index is not None:
                entry = self.entries[index]
                entry.next_lba = (lba + count) & LBA_MASK
                entry.age = 0
                entry.hits = min(entry.hits + 1, 15)
                result = ("hit", index)
            else:
                index = self.victim()
                if index is None:
                    self.not_tracked += 1
                    result = ("dropped", None)
                else:
                    entry = self.entries[index]
                    end = (lba + count) & LBA_MASK
                    self.entries[index] = Entry(
                        valid=True, volume=volume, next_lba=end,
                        prefetch_end=end, hits=0, age=0, pending=False,
                        generation=(entry.generation + 1) % 4)
                    result = ("open", index)
            touched = index

        if age_tick:
            for index, entry in enumerate(self.entries):
                if entry.valid and index != touched:
                    entry.age = min(entry.age + 1, 255)
        return result

    def clock(self, read=None):
        """One cycle with the age step of the timer."""
        return self.step(read, self.timer.step())

    def offered(self, entry):
        return (entry.valid
                and entry.hits >= self.confirm
                and not entry.pending
                and not entry.closing
                and entry.prefetch_end != NO_PREFETCH
                and entry.prefetch_end < entry.next_lba + self.depth)

    def scan(self):
        """One scan cycle: returns an Offer or None."""
        index = self.scan_pointer
        self.scan_pointer = (index + 1) % len(self.entries)
        entry = self.entries[index]
        if not self.offered(entry):
            return None
        entry.pending = True
        return Offer(index, entry.generation, entry.volume,
                     max(entry.prefetch_end, entry.next_lba))

    def write_back(self, index, generation, end):
        entry = self.entries[index]
        assert entry.valid and entry.pending, "write-back without offer"
        assert entry.generation == generation, "write-back generation"
        entry.pending = False
        if entry.closing:
            self.entries[index] = Entry(generation=entry.generation)
        else:
            entry.prefetch_end = end

    def volume_write(self, volume):
        for index, entry in enumerate(self.entries):
            if entry.valid and entry.volume == volume:
                if entry.pending:
                    entry.closing = True
                else:
                    self.entries[index] = Entry(generation=entry.generation)


# HOST DATA STREAM

def header_word(volume, start_lba, stale):
    return int(stale) << 48 | (volume & 0x3F) << 42 | (start_lba & LBA_MASK)


def request_end(map_generation, header_generation, slot_generations,
                timeout_slot=None):
    """Returns (stale, slots delivered before an error beat or None).

    slot_generations[i] is the volume generation seen when slot i is
    released. A change is acted on at slot boundaries only, because a
    released slot always sends its eight beats.
    """
    stale = header_generation != map_generation
    for index, generation in enumerate(slot_generations):
        if timeout_slot == index:
            return stale, index
        if generation != header_generation:
            return stale, index
    return stale, None


def request_beats(request, slot_data, stale=False, end_after=None):
    """hd beats (kind, data, last) of one request.

    slot_data holds eight 64-bit beats per slot. end_after gives the
    number of slots sent before the error beat, or None.
    """
    beats = [(KIND_HEADER, header_word(request.volume, request.start_lba,
                                       stale), 0)]
    count = len(request.slots) if end_after is None else end_after
    for index in range(count):
        for beat, data in enumerate(slot_data[index]):
            last = int(end_after is None and index == len(request.slots) - 1
                       and beat == BEATS_PER_SLOT - 1)
            beats.append((KIND_DATA, data, last))
    if end_after is not None:
        beats.append((KIND_ERROR, 0, 0))
    return beats
