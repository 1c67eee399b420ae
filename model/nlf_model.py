"""Reference model of the nested-list flattener, as seen at the ports of nlf_top."""

from dataclasses import dataclass, field

MASK32 = 0xFFFFFFFF
LANES = 4
OFFSETS_PER_BEAT = 16
SLOTS_PER_BEAT = 8
VALIDITY_BITS = 512
SPLIT_CHILDREN = 2048
MAX_CHILD_LENGTH = (1 << 24) - 1
TAGS = 256

KIND_DESCRIPTOR = 0
KIND_OFFSETS = 1
KIND_PARENT_VALIDITY = 2
KIND_CHILD_VALIDITY = 3

ERR_NEGATIVE_FIRST = 1
ERR_DECREASE = 2
ERR_BEYOND_LENGTH = 4
ERR_FRAMING = 8

# top registers
REG_ID = 0x00
REG_STATUS = 0x01
REG_CONTROL = 0x02
REG_CHUNKS = 0x03
REG_WINDOWS = 0x04
REG_ERR_COUNT0 = 0x05
REG_ERR_FIRST = 0x09
REG_ERR_INDEX_LO = 0x0A
REG_ERR_INDEX_HI = 0x0B
REG_ERR_LEVEL = 0x0C
REG_DESC_ADDR = 0x0D
REG_DESC_LENGTH_LO = 0x0E
REG_DESC_LENGTH_HI = 0x0F
REG_DESC_BASE_LO = 0x10
REG_DESC_BASE_HI = 0x11
REG_SCRATCH = 0x12
TOP_REGISTERS = 0x13
TOP_WRITABLE = (REG_CONTROL, REG_DESC_ADDR, REG_SCRATCH)
TOP_ID = 0x4E4C

# lane registers
REG_LANE_ID = 0x00
REG_LANE_STATUS = 0x01
REG_LANE_WINDOWS = 0x02
REG_LANE_CHILDREN_LO = 0x03
REG_LANE_CHILDREN_HI = 0x04
REG_LANE_ERRORS = 0x05
REG_LANE_SCRATCH = 0x06
LANE_REGISTERS = 0x07
LANE_WRITABLE = (REG_LANE_ERRORS, REG_LANE_SCRATCH)
LANE_ID_BASE = 0x4C00
METAL_REVISION = 1


class UndefinedStream(Exception):
    """The stream asks for behaviour that the specification leaves open."""


@dataclass(frozen=True)
class Beat:
    user: int
    last: int
    data: int

    @property
    def kind(self):
        return self.user & 3


def signed32(value):
    value &= MASK32
    return value - (1 << 32) if value & 0x80000000 else value


def clamp(value, low, high):
    return max(low, min(high, value))


def descriptor_beat(child_length, base_parent, level, last=False, filler=0):
    """filler goes into the unused bits 511:64."""
    if not 0 <= child_length <= MAX_CHILD_LENGTH:
        raise ValueError("child length does not fit in 24 bits")
    data = child_length | (base_parent & MASK32) << 24 | (level & 0xFF) << 56 | filler << 64
    return Beat(KIND_DESCRIPTOR, int(last), data & ((1 << VALIDITY_BITS) - 1))


def offset_beat(offsets, last_offsets, last=False, count_field=None, filler=None):
    """count_field goes into the count bits of a beat before the last offset beat, and filler
    (a list) into the unused offsets of the last one."""
    if last_offsets:
        if not 1 <= len(offsets) <= OFFSETS_PER_BEAT:
            raise ValueError("the last offset beat carries 1 to 16 offsets")
        count = len(offsets)
    else:
        if len(offsets) != OFFSETS_PER_BEAT:
            raise ValueError("an offset beat before the last carries 16 offsets")
        count = count_field or 0
    words = list(offsets)
    if filler:
        words += filler[:OFFSETS_PER_BEAT - len(words)]
    data = 0
    for position, offset in enumerate(words):
        data |= (offset & MASK32) << (32 * position)
    user = KIND_OFFSETS | int(last_offsets) << 2 | (count & 31) << 3
    return Beat(user, int(last), data)


def validity_beat(kind, bits, last=False):
    return Beat(kind, int(last), bits & ((1 << VALIDITY_BITS) - 1))


def beat_offsets(beat):
    return [signed32(beat.data >> (32 * k)) for k in range(OFFSETS_PER_BEAT)]


@dataclass
class Event:
    mask: int
    tag: int | None
    index: int
    level: int | None
    lane: int | None
    window: int | None


@dataclass
class Chunk:
    tag: int
    child_length: int
    base_parent: int
    level: int
    offset_beats: int = 0
    last_seen: bool = False
    first_child: int = 0
    carry: int = 0
    previous_offset: int = 0
    parent_beats: list = field(default_factory=list)
    child_beats: list = field(default_factory=list)

    def parent_bit(self, parent):
        beat = parent // VALIDITY_BITS
        if beat >= len(self.parent_beats):
            return None
        return self.parent_beats[beat] >> (parent % VALIDITY_BITS) & 1

    def child_bit(self, child):
        position = child - self.first_child
        beat = position // VALIDITY_BITS
        if beat >= len(self.child_beats):
            return None
        return self.child_beats[beat] >> (position % VALIDITY_BITS) & 1


@dataclass
class Window:
    number: int
    lane: int
    chunk: Chunk
    first: int
    limit: int
    parents: list
    event: Event | None
    slots: list | None = None

    def resolve(self):
        """Slots as (index, keep, child_valid, window_end), or None while a validity beat is missing."""
        if self.slots is not None:
            return self.slots
        chunk = self.chunk
        slots = []
        for parent, start, end in self.parents:
            for child in range(max(start, self.first), min(end, self.limit)):
                parent_bit = chunk.parent_bit(parent)
                child_bit = chunk.child_bit(child)
                if parent_bit is None or child_bit is None:
                    return None
                index = (chunk.base_parent + parent) & MASK32
                slots.append([index, 1, parent_bit & child_bit, 0])
        if len(slots) != self.limit - self.first:
            raise AssertionError("window slots do not cover its children")
        if not slots:
            slots.append([0, 0, 0, 0])
        slots[-1][3] = 1
        self.slots = [tuple(slot) for slot in slots]
        return self.slots


class NlfModel:
    def __init__(self):
        self.reset()

    def reset(self):
        self.chunks = 0
        self.windows = 0
        self.parent_beats = 0
        self.child_beats = 0
        self.open = None
        self.descriptors = {}
        self.lane_windows = [0] * LANES
        self.lane_children = [0] * LANES
        self.children_hold = [0] * LANES
        self.lane_errors = [0] * LANES
        self.lane_streams = [[] for _ in range(LANES)]
        self.pending = []
        self.all_windows = []
        self.events = []
        self.events_since_clear = []
        self.error_counts = [0] * 4

    def clear_errors(self):
        self.error_counts = [0] * 4
        self.events_since_clear = []

    # input side

    def feed(self, beat):
        """Take one accepted input beat and return the windows that it deals."""
        dealt = []
        kind = beat.kind
        if kind == KIND_DESCRIPTOR:
            if self.open is not None:
                self._framing()
            self._open_chunk(beat)
        elif self.open is None:
            self._framing()
            return dealt
        elif kind == KIND_OFFSETS:
            if self.open.last_seen:
                if beat.last:
                    raise UndefinedStream("s_axis_tlast on a dropped offset beat")
                self._framing()
                return dealt
            dealt = self._offsets(beat)
        elif kind == KIND_PARENT_VALIDITY:
            self.open.parent_beats.append(beat.data)
            self.parent_beats += 1
        else:
            self.open.child_beats.append(beat.data)
            self.child_beats += 1

        if beat.last:
            if not self.open.last_seen:
                self._framing()
            self.open = None
        return dealt

    def _open_chunk(self, beat):
        child_length = beat.data & 0xFFFFFF
        base_parent = beat.data >> 24 & MASK32
        level = beat.data >> 56 & 0xFF
        tag = self.chunks % TAGS
        self.chunks += 1
        self.open = Chunk(tag, child_length, base_parent, level)
        self.descriptors[tag] = (child_length, base_parent, level)

    def _framing(self):
        event = Event(ERR_FRAMING, None, 0, None, None, None)
        self._count(event)

    def _count(self, event):
        for bit in range(4):
            if event.mask >> bit & 1:
                self.error_counts[bit] += 1
        self.events.append(event)
        self.events_since_clear.append(event)

    def _offsets(self, beat):
        chunk = self.open
        last_offsets = bool(beat.user >> 2 & 1)
        if last_offsets:
            # offset 0 is always valid and offset k when k is less than the count: 0 reads as 1, 17 to 31 as 16
            count = min(max(beat.user >> 3 & 31, 1), OFFSETS_PER_BEAT)
        else:
            count = OFFSETS_PER_BEAT
        offsets = beat_offsets(beat)[:count]
        length = chunk.child_length
        reported = {}

        if chunk.offset_beats == 0:
            chunk.first_child = clamp(offsets[0], 0, length)
            chunk.carry = chunk.first_child
            if offsets[0] < 0:
                reported[ERR_NEGATIVE_FIRST] = 0
            first_parent = 0
            ends = offsets[1:]
            previous = offsets[0]
        else:
            first_parent = OFFSETS_PER_BEAT * chunk.offset_beats - 1
            ends = offsets
            previous = chunk.previous_offset
        chunk.offset_beats += 1

        first = chunk.carry
        parents = []
        for parent, end in enumerate(ends, start=first_parent):
            if end < previous and ERR_DECREASE not in reported:
                reported[ERR_DECREASE] = parent
            start = chunk.carry
            chunk.carry = max(chunk.carry, clamp(end, 0, length))
            parents.append((parent, start, chunk.carry))
            previous = end
        chunk.previous_offset = offsets[-1]
        limit = chunk.carry

        if last_offsets:
            chunk.last_seen = True
            parent_count = first_parent + len(ends)
            if offsets[-1] > length:
                if parent_count == 0:
                    raise UndefinedStream("a chunk without parents whose offset exceeds its length")
                reported[ERR_BEYOND_LENGTH] = parent_count - 1

        event = None
        if reported:
            mask = sum(reported)
            index = (chunk.base_parent + min(reported.values())) & MASK32
            event = Event(mask, chunk.tag, index, chunk.level, None, None)

        children = limit - first
        parts = max(1, -(-children // SPLIT_CHILDREN))
        dealt = []
        for part in range(parts):
            part_first = first + part * SPLIT_CHILDREN
            part_limit = min(limit, part_first + SPLIT_CHILDREN)
            number = self.windows
            self.windows += 1
            lane = number % LANES
            window = Window(number, lane, chunk, part_first, part_limit, parents,
                            event if part == 0 else None)
            if part == 0 and event is not None:
                event.lane = lane
                event.window = number
                self.lane_errors[lane] += 1
                self._count(event)
            dealt.append(window)
            self.pending.append(window)
            self.all_windows.append(window)
        return dealt

    # output side

    def settle(self, require=True):
        """Move every window whose validity beats have all arrived into its lane's stream, in lane order."""
        waiting = []
        blocked = [False] * LANES
        for window in self.pending:
            slots = None if blocked[window.lane] else window.resolve()
            if slots is None:
                blocked[window.lane] = True
                waiting.append(window)
                continue
            self.lane_streams[window.lane].extend(slots)
            self.lane_windows[window.lane] += 1
            self.lane_children[window.lane] += sum(slot[1] for slot in slots)
        self.pending = waiting
        if require and waiting:
            raise UndefinedStream(f"window {waiting[0].number} lacks a validity beat")
        return waiting

    # registers

    def status(self, idle=True):
        value = int(idle)
        if self.open is not None:
            value |= 2
        if any(self.error_counts):
            value |= 4
        return value

    def top_register(self, address):
        counts = [min(count, 0xFFFF) for count in self.error_counts]
        values = {
            REG_ID: TOP_ID,
            REG_STATUS: self.status(),
            REG_CONTROL: 0,
            REG_CHUNKS: self.chunks & 0xFFFF,
            REG_WINDOWS: self.windows & 0xFFFF,
        }
        for bit in range(4):
            values[REG_ERR_COUNT0 + bit] = counts[bit]
        return values[address]

    def lane_register(self, lane, address):
        """A read of a lane register. A LANE_CHILDREN_LO read loads the count's upper half into the lane's hold
        register, which LANE_CHILDREN_HI returns."""
        children = self.lane_children[lane] & MASK32
        values = {
            REG_LANE_ID: LANE_ID_BASE | METAL_REVISION << 4 | lane,
            REG_LANE_STATUS: 0,
            REG_LANE_WINDOWS: self.lane_windows[lane] & 0xFFFF,
            REG_LANE_CHILDREN_LO: children & 0xFFFF,
            REG_LANE_CHILDREN_HI: self.children_hold[lane],
            REG_LANE_ERRORS: min(self.lane_errors[lane], 0xFFFF),
        }
        if address == REG_LANE_CHILDREN_LO:
            self.children_hold[lane] = children >> 16
        return values[address]

    def lane_write(self, address):
        """Whether a lane takes a write to the register, which it answers with the data written. A write to any
        other gets an error response and loads nothing, the hold register included."""
        return address in LANE_WRITABLE

    def lane_store(self, lane, address, data):
        """A write that the lane takes. A LANE_ERRORS write with bit 0 set clears the lane's error count, and one
        with bit 0 clear changes nothing. Events later in the stream count from 0 again."""
        if not self.lane_write(address):
            raise ValueError(f"lane register {address:#x} is not writable")
        if address == REG_LANE_ERRORS and data & 1:
            self.lane_errors[lane] = 0

    def descriptor_registers(self, tag):
        length, base, level = self.descriptors[tag]
        return {
            REG_DESC_LENGTH_LO: length & 0xFFFF,
            REG_DESC_LENGTH_HI: (length >> 16 & 0xFF) | level << 8,
            REG_DESC_BASE_LO: base & 0xFFFF,
            REG_DESC_BASE_HI: base >> 16,
        }


def run_stream(beats):
    """Feed a whole stream into a fresh model and return it, settled."""
    model = NlfModel()
    for beat in beats:
        model.feed(beat)
    model.settle()
    return model
