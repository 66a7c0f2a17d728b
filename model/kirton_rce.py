# ============================================================================
# kirton_rce.py  Transaction-level reference model of Kirton-RCE
# ============================================================================

from __future__ import annotations

import enum
from collections import OrderedDict, deque
from dataclasses import dataclass, field

# ============================================================================
# Constants
# ============================================================================

LINES_PER_FRAME  = 64
WORDS_PER_LINE   = 8
WORDS_PER_BEAT   = 4
BEAT_BITS        = 288
FRAME_BITS       = 34
LINE_BITS        = 40
CHUNK_INDEX_BITS = 36

RESPONSE_MAX   = 4096
ORDER_LAG      = 16
LOOKUP_LAG     = 8
ORDER_GUARD    = ORDER_LAG + 3
RETIRE_GUARD   = LOOKUP_LAG + 3
MOVED_LAG      = 4
DRAIN_LIMIT    = 4128
POISON_MASK    = 0x03
LOOKUP_LATENCY = 3

CORE_RESET_MIN_CORE     = 4224
CORE_RESET_MIN_FABRIC   = 1243
FABRIC_RESET_MIN_FABRIC = 8
FABRIC_RESET_MIN_CORE   = 16
BOTH_RESET_GAP_FABRIC   = 8
ENABLE_SETTLE_FABRIC    = 8

# Clock ratio, 250 MHz against 850 MHz
FABRIC_PER_CORE_NUM = 5
FABRIC_PER_CORE_DEN = 17

DESC_FIFO_DEPTH = 4
CPL_FIFO_DEPTH  = 16
RECORD_BUDGET   = 16
COPY_TAGS       = 64
CHUNK_TAG_BASE  = 64
CHUNK_TAGS      = 64
SWAP_TAGS       = 16
CACHE_SETS      = 256
CACHE_WAYS      = 4

CORRECTED_MAX = 1023
SWAPS_MAX     = 65535
WAIT_LIMIT    = 4095

ID_MAGIC   = 0x5243
ID_VERSION = 0x02

OKAY  = 0
ERROR = 1

MASK64 = (1 << 64) - 1


class ProtocolError(Exception):
    """An input broke a rule that the block relies on."""


# ============================================================================
# Hsiao (72,64) code
# ============================================================================

def _weight(value: int) -> int:
    return bin(value).count("1")


DATA_COLUMNS = tuple(
    [value for value in range(256) if _weight(value) == 3]
    + [value for value in range(256) if _weight(value) == 5][:8]
)
CHECK_COLUMNS = tuple(1 << k for k in range(8))

_DATA_BIT_OF_COLUMN = {column: j for j, column in enumerate(DATA_COLUMNS)}

# Per-byte partial check bytes
_BYTE_TABLE = []
for _position in range(8):
    _row = []
    for _value in range(256):
        _check = 0
        for _bit in range(8):
            if (_value >> _bit) & 1:
                _check ^= DATA_COLUMNS[8 * _position + _bit]
        _row.append(_check)
    _BYTE_TABLE.append(tuple(_row))
del _position, _row, _value, _check, _bit


class Decode(enum.Enum):
    CLEAN         = "clean"
    CORRECTED     = "corrected"
    UNCORRECTABLE = "uncorrectable"


@dataclass(frozen=True)
class DecodeResult:
    status:   Decode
    data:     int
    syndrome: int


def secded_check(data: int) -> int:
    data &= MASK64
    check = 0
    for position in range(8):
        check ^= _BYTE_TABLE[position][(data >> (8 * position)) & 0xFF]
    return check


def secded_decode(data: int, check: int) -> DecodeResult:
    data &= MASK64
    check &= 0xFF
    syndrome = check ^ secded_check(data)
    if syndrome == 0:
        return DecodeResult(Decode.CLEAN, data, syndrome)
    if syndrome in _DATA_BIT_OF_COLUMN:
        corrected = data ^ (1 << _DATA_BIT_OF_COLUMN[syndrome])
        return DecodeResult(Decode.CORRECTED, corrected, syndrome)
    if _weight(syndrome) == 1:
        return DecodeResult(Decode.CORRECTED, data, syndrome)
    return DecodeResult(Decode.UNCORRECTABLE, data, syndrome)


def poisoned_check(data: int) -> int:
    return secded_check(data) ^ POISON_MASK


# ============================================================================
# Beat and line packing
# ============================================================================

# A coded word is a (data, check) pair. Byte k of a word sits in bits
# 8k+7:8k, the same little-endian order that places words within a beat.

def pack_beat(words) -> int:
    if len(words) != WORDS_PER_BEAT:
        raise ValueError("a beat holds four words")
    beat = 0
    for i, (data, check) in enumerate(words):
        beat |= (data & MASK64) << (64 * i)
        beat |= (check & 0xFF) << (256 + 8 * i)
    return beat


def unpack_beat(beat: int):
    return [
        ((beat >> (64 * i)) & MASK64, (beat >> (256 + 8 * i)) & 0xFF)
        for i in range(WORDS_PER_BEAT)
    ]


def pack_line(words):
    if len(words) != WORDS_PER_LINE:
        raise ValueError("a line holds eight words")
    return pack_beat(words[:4]), pack_beat(words[4:])


def unpack_line(beat0: int, beat1: int):
    return unpack_beat(beat0) + unpack_beat(beat1)


def encode_words(data_words):
    return [(data & MASK64, secded_check(data)) for data in data_words]


def words_from_bytes(line: bytes):
    if len(line) != 64:
        raise ValueError("a line is 64 bytes")
    return [int.from_bytes(line[8 * k:8 * k + 8], "little") for k in range(WORDS_PER_LINE)]


def bytes_from_words(data_words) -> bytes:
    return b"".join((data & MASK64).to_bytes(8, "little") for data in data_words)


def line_address(frame: int, index: int) -> int:
    return ((frame & ((1 << FRAME_BITS) - 1)) << 6) | (index & 0x3F)


def split_line_address(address: int):
    return (address >> 6) & ((1 << FRAME_BITS) - 1), address & 0x3F


# ============================================================================
# Back-pointer chunks
# ============================================================================

@dataclass(frozen=True)
class Chunk:
    next_index: int
    count:      int
    last:       bool
    entries:    tuple


def encode_chunk(entries, next_index: int = 0, last: bool = True, filler: int = 0):
    if len(entries) > 7:
        raise ValueError("a chunk holds at most seven back-pointers")
    head = (next_index & ((1 << CHUNK_INDEX_BITS) - 1))
    head |= len(entries) << 36
    head |= int(last) << 39
    words = [head]
    for slot in range(7):
        if slot < len(entries):
            words.append(entries[slot] & 0xFFFFFFFF)
        else:
            words.append(filler & MASK64)
    return words


def decode_chunk(data_words) -> Chunk:
    head = data_words[0]
    count = (head >> 36) & 0x7
    entries = tuple(data_words[1 + k] & 0xFFFFFFFF for k in range(count))
    return Chunk(
        next_index=head & ((1 << CHUNK_INDEX_BITS) - 1),
        count=count,
        last=bool((head >> 39) & 1),
        entries=entries,
    )


def chunk_line_address(arena_base: int, index: int) -> int:
    return ((arena_base & 0xF) << 36) | (index & ((1 << CHUNK_INDEX_BITS) - 1))


# ============================================================================
# Descriptors and completion records
# ============================================================================

class Opcode(enum.IntEnum):
    MOVE       = 0
    INVALIDATE = 1
    RELEASE    = 2
    RESERVED   = 3


class Flag(enum.IntFlag):
    NONE       = 0
    POISONED   = 1
    LIST_ERROR = 2
    ABANDONED  = 4
    SAME_FRAME = 8


@dataclass(frozen=True)
class Descriptor:
    opcode:      Opcode
    entry:       int = 0
    source:      int = 0
    destination: int = 0
    head:        int = 0


@dataclass
class CompletionRecord:
    source:        int
    destination:   int
    flags:         Flag
    entry:         int
    corrected:     int = 0
    uncorrectable: int = 0
    swapped:       int = 0
    not_swapped:   int = 0
    moved_mask:    int = 0

    def info_word(self) -> int:
        return (
            (int(self.flags) & 0xF)
            | ((self.entry & 0xF) << 4)
            | (min(self.corrected, CORRECTED_MAX) << 8)
            | (min(self.uncorrectable, CORRECTED_MAX) << 18)
        )

    def swaps_word(self) -> int:
        return min(self.swapped, SWAPS_MAX) | (min(self.not_swapped, SWAPS_MAX) << 16)


# ============================================================================
# Lookup answers
# ============================================================================

class LineState(enum.IntEnum):
    OLD       = 0
    IN_FLIGHT = 1
    MOVED     = 2


class Kind(enum.IntEnum):
    OLD   = 0
    NEW   = 1
    RETRY = 2


@dataclass(frozen=True)
class LookupAnswer:
    kind:  Kind
    frame: int


@dataclass(frozen=True)
class TimedAnswer:
    accepted: int
    answered: int
    line:     int
    answer:   LookupAnswer


def lookup_answer(frame: int, pair, state: LineState | None) -> LookupAnswer:
    if pair is None or state is None:
        return LookupAnswer(Kind.OLD, frame)
    source, destination = pair
    if frame not in (source, destination):
        raise ValueError("frame is not in the entry")
    if state == LineState.OLD:
        return LookupAnswer(Kind.OLD, source)
    if state == LineState.IN_FLIGHT:
        return LookupAnswer(Kind.RETRY, 0)
    return LookupAnswer(Kind.NEW, destination)


def line_state_at(cycle: int, claim_cycle, response_cycle) -> LineState:
    # The state read by a lookup accepted in cycle n is that of cycle n + 1,
    # so a write response in w is seen from the state of w + MOVED_LAG + 1.
    if response_cycle is not None and cycle >= response_cycle + MOVED_LAG + 1:
        return LineState.MOVED
    if claim_cycle is not None and cycle >= claim_cycle:
        return LineState.IN_FLIGHT
    return LineState.OLD


def earliest_copy_read(last_old_answer: int) -> int:
    return last_old_answer + ORDER_GUARD - 1


def first_moved_lookup(response_cycle: int) -> int:
    return response_cycle + MOVED_LAG


def last_source_lookup(last_swap_response: int) -> int:
    return last_swap_response + LOOKUP_LAG


# ============================================================================
# Channel requests
# ============================================================================

@dataclass
class ReadRequest:
    line:      int
    tag:       int
    presented: int


@dataclass
class WriteRequest:
    line:      int
    tag:       int
    beats:     tuple
    presented: int


@dataclass
class SwapRequest:
    entry:     int
    old_frame: int
    new_frame: int
    tag:       int
    presented: int


# ============================================================================
# Back-pointer cache
# ============================================================================

class ChunkCache:
    """Set-associative chunk cache with LRU replacement within a set."""

    def __init__(self, sets: int = CACHE_SETS, ways: int = CACHE_WAYS):
        self.sets = sets
        self.ways = ways
        self.rows = [OrderedDict() for _ in range(sets)]

    def _row(self, address: int):
        return self.rows[address % self.sets]

    def get(self, address: int):
        row = self._row(address)
        if address not in row:
            return None
        row.move_to_end(address)
        return row[address]

    def fill(self, address: int, data_words) -> None:
        row = self._row(address)
        row[address] = tuple(data_words)
        row.move_to_end(address)
        while len(row) > self.ways:
            row.popitem(last=False)

    def clear(self) -> None:
        for row in self.rows:
            row.clear()

    def holds(self, address: int) -> bool:
        return address in self._row(address)


# ============================================================================
# Tracker entry
# ============================================================================

class Walk(enum.Enum):
    FETCH   = "fetch"
    WAITING = "waiting"
    DONE    = "done"
    ERROR   = "error"


@dataclass
class TrackerEntry:
    index:       int
    source:      int
    destination: int
    head:        int
    arena:       int
    taken:       int

    claim_cycle:    list = field(default_factory=lambda: [None] * LINES_PER_FRAME)
    response_cycle: list = field(default_factory=lambda: [None] * LINES_PER_FRAME)
    next_claim:     int = 0

    walk:            Walk = Walk.FETCH
    chunk_index:     int = 0
    chunk_tag:       int | None = None
    backpointers:    deque = field(default_factory=deque)
    walk_end:        int | None = None
    swaps_issued:    int = 0
    swaps_open:      int = 0
    last_swap_reply: int | None = None

    corrected:     int = 0
    uncorrectable: int = 0
    swapped:       int = 0
    not_swapped:   int = 0
    poisoned:      bool = False

    held:         bool = False
    release_at:   int | None = None
    retire_cycle: int | None = None

    def pair(self):
        return self.source, self.destination

    def state_at(self, index: int, cycle: int) -> LineState:
        return line_state_at(cycle, self.claim_cycle[index], self.response_cycle[index])

    def all_moved(self, cycle: int) -> bool:
        return all(self.state_at(i, cycle) == LineState.MOVED for i in range(LINES_PER_FRAME))

    def moved_mask(self, cycle: int | None = None) -> int:
        mask = 0
        for i in range(LINES_PER_FRAME):
            response = self.response_cycle[i]
            if response is not None and (cycle is None or response <= cycle):
                mask |= 1 << i
        return mask

    def walk_ended(self) -> bool:
        return self.walk in (Walk.DONE, Walk.ERROR) and not self.backpointers

    def count_words(self, results) -> None:
        for result in results:
            if result.status == Decode.CORRECTED:
                self.corrected += 1
            elif result.status == Decode.UNCORRECTABLE:
                self.uncorrectable += 1


# ============================================================================
# Register map
# ============================================================================

class Reg(enum.IntEnum):
    ID           = 0x000
    CTRL         = 0x004
    STATUS       = 0x008
    ARENA_BASE   = 0x00C
    DESC_SRC_LO  = 0x010
    DESC_SRC_HI  = 0x014
    DESC_DST_LO  = 0x018
    DESC_DST_HI  = 0x01C
    DESC_HEAD_LO = 0x020
    DESC_HEAD_HI = 0x024
    DESC_PUSH    = 0x028
    CPL_SRC_LO   = 0x030
    CPL_SRC_HI   = 0x034
    CPL_DST_LO   = 0x038
    CPL_DST_HI   = 0x03C
    CPL_INFO     = 0x040
    CPL_SWAPS    = 0x044
    CPL_MOVED_LO = 0x048
    CPL_MOVED_HI = 0x04C
    CPL_POP      = 0x050
    IRQ_HOLDOFF  = 0x054


# Writable field masks
RW_MASKS = {
    Reg.CTRL:         0x1F03,
    Reg.ARENA_BASE:   0xF,
    Reg.DESC_SRC_LO:  0xFFFFFFFF,
    Reg.DESC_SRC_HI:  0x3,
    Reg.DESC_DST_LO:  0xFFFFFFFF,
    Reg.DESC_DST_HI:  0x3,
    Reg.DESC_HEAD_LO: 0xFFFFFFFF,
    Reg.DESC_HEAD_HI: 0xF,
    Reg.IRQ_HOLDOFF:  0xFFF,
}

READ_ONLY = {
    Reg.ID, Reg.STATUS, Reg.CPL_SRC_LO, Reg.CPL_SRC_HI, Reg.CPL_DST_LO,
    Reg.CPL_DST_HI, Reg.CPL_INFO, Reg.CPL_SWAPS, Reg.CPL_MOVED_LO, Reg.CPL_MOVED_HI,
}

WRITE_ONLY = {Reg.DESC_PUSH, Reg.CPL_POP}

CTRL_ENABLE        = 0x1
CTRL_IRQ_ENABLE    = 0x2
CTRL_THRESHOLD_LSB = 8
CTRL_THRESHOLD     = 0x1F << CTRL_THRESHOLD_LSB

STATUS_IDLE       = 0x001
STATUS_CORE_RESET = 0x002
STATUS_DESC_FULL  = 0x004
STATUS_CPL_VALID  = 0x008
STATUS_CPL_COUNT  = 0x1F0


class Phase(enum.Enum):
    RUN   = "run"
    DRAIN = "drain"
    RESET = "reset"


# ============================================================================
# Block model
# ============================================================================

class KirtonRce:
    """Kirton-RCE at the level of requests, records and FIFOs."""

    def __init__(self, tracker_depth: int = 8, copy_window: int = COPY_TAGS):
        if not 4 <= tracker_depth <= 12:
            raise ValueError("TRACKER_DEPTH is 4 to 12")
        self.tracker_depth = tracker_depth
        self.copy_window = copy_window
        self.copy_stall = False

        self.cycle = 0
        self.fabric_cycle = 0
        self._fabric_residue = 0
        self.events = []

        self._reset_fabric_state()
        self.completion_fifo = deque()

        self.cache = ChunkCache()
        self._reset_core_state()
        self.core_phase = Phase.RUN
        self.cache_clear_until = 0

        self.core_reset_asserted = False
        self.core_reset_start = None
        self.core_reset_fabric_start = None
        self.core_release_fabric = None
        self.fabric_reset_asserted = False
        self.fabric_reset_start = None
        self.fabric_reset_core_start = None
        self.resets_together = False
        self.handshake = False
        self.stray_responses = 0

    # ------------------------------------------------------------------------
    # State initialisation
    # ------------------------------------------------------------------------

    def _reset_fabric_state(self) -> None:
        self.registers = {register: 0 for register in RW_MASKS}
        self.enable_low_since = self.fabric_cycle
        self.descriptor_fifo = deque()
        self.wait_count = 0

    def _reset_core_state(self) -> None:
        self.entries = [None] * self.tracker_depth
        self.read_requests = deque()
        self.write_requests = deque()
        self.swap_requests = deque()
        self.copy_tags = {}
        self.chunk_tags = {}
        self.swap_tags = {}
        self.read_beats = {}
        self.reads_open = set()
        self.writes_open = {}
        self.claim_queue = deque()
        self.pending_lookups = deque()
        self.lookup_answers = deque()

    def _log(self, name: str, **details) -> None:
        self.events.append((self.cycle, name, details))

    # ------------------------------------------------------------------------
    # Time
    # ------------------------------------------------------------------------

    def tick(self, cycles: int = 1) -> None:
        for _ in range(cycles):
            self.cycle += 1
            self._fabric_residue += FABRIC_PER_CORE_NUM
            while self._fabric_residue >= FABRIC_PER_CORE_DEN:
                self._fabric_residue -= FABRIC_PER_CORE_DEN
                self.fabric_cycle += 1
                self._fabric_edge()
            self._core_cycle()

    # The wait count follows CPL_VALID of the cycle before the edge, so a
    # record written since the last edge starts its wait at 0.
    def _fabric_edge(self) -> None:
        if self.fabric_reset_asserted or not self.completion_fifo:
            self.wait_count = 0
        else:
            self.wait_count = min(self.wait_count + 1, WAIT_LIMIT)

    def enable_settled(self) -> bool:
        return (
            not self.registers[Reg.CTRL] & CTRL_ENABLE
            and self.fabric_cycle - self.enable_low_since >= ENABLE_SETTLE_FABRIC
        )

    def enabled(self) -> bool:
        return bool(self.registers[Reg.CTRL] & CTRL_ENABLE)

    # ------------------------------------------------------------------------
    # Status and interrupt
    # ------------------------------------------------------------------------

    def entries_in_use(self) -> int:
        return sum(1 for entry in self.entries if entry is not None)

    def idle(self) -> bool:
        return self.enable_settled() and self.entries_in_use() == 0

    def status(self) -> int:
        value = 0
        if self.idle():
            value |= STATUS_IDLE
        if self.handshake:
            value |= STATUS_CORE_RESET
        if len(self.descriptor_fifo) >= DESC_FIFO_DEPTH:
            value |= STATUS_DESC_FULL
        if self.completion_fifo:
            value |= STATUS_CPL_VALID
        value |= len(self.completion_fifo) << 4
        return value

    def irq_threshold(self) -> int:
        return (self.registers[Reg.CTRL] & CTRL_THRESHOLD) >> CTRL_THRESHOLD_LSB

    def irq_holdoff(self) -> int:
        return self.registers[Reg.IRQ_HOLDOFF]

    def irq(self) -> bool:
        """Level that irq takes at the next clk_fabric edge."""
        if self.fabric_reset_asserted:
            return False
        if not self.registers[Reg.CTRL] & CTRL_IRQ_ENABLE or not self.completion_fifo:
            return False
        return (len(self.completion_fifo) >= self.irq_threshold()
                or self.wait_count >= self.irq_holdoff())

    # ------------------------------------------------------------------------
    # AHB-Lite slave
    # ------------------------------------------------------------------------

    def _decode_address(self, address: int, size: int):
        if size != 2 or address & 0x3:
            return None
        try:
            return Reg(address & 0xFFF)
        except ValueError:
            return None

    def ahb_read(self, address: int, size: int = 2):
        """Return (hresp, hrdata), or None while the slave takes no transfer."""
        if self.fabric_reset_asserted:
            return None
        register = self._decode_address(address, size)
        if register is None:
            return ERROR, 0
        return OKAY, self._read_register(register)

    def ahb_write(self, address: int, value: int, size: int = 2):
        """Return hresp, or None while the slave takes no transfer."""
        if self.fabric_reset_asserted:
            return None
        register = self._decode_address(address, size)
        if register is None:
            return ERROR
        value &= 0xFFFFFFFF

        if register in READ_ONLY:
            return OKAY

        if register == Reg.ARENA_BASE and not self.idle():
            return ERROR

        if register == Reg.DESC_PUSH:
            return self._push_descriptor(value)

        if register == Reg.CPL_POP:
            if not self.completion_fifo:
                return ERROR
            record = self.completion_fifo.popleft()
            self.wait_count = 0
            self._log("pop", record=record)
            return OKAY

        if register == Reg.CTRL:
            was_enabled = self.enabled()
            self.registers[register] = value & RW_MASKS[register]
            if was_enabled and not self.enabled():
                self.enable_low_since = self.fabric_cycle
            return OKAY

        self.registers[register] = value & RW_MASKS[register]
        return OKAY

    def _read_register(self, register: Reg) -> int:
        if register in WRITE_ONLY:
            return 0
        if register == Reg.ID:
            return (ID_MAGIC << 16) | (ID_VERSION << 8) | self.tracker_depth
        if register == Reg.STATUS:
            return self.status()
        if register in RW_MASKS:
            return self.registers[register]
        return self._record_register(register)

    def _record_register(self, register: Reg) -> int:
        if not self.completion_fifo:
            return 0
        record = self.completion_fifo[0]
        views = {
            Reg.CPL_SRC_LO:   record.source & 0xFFFFFFFF,
            Reg.CPL_SRC_HI:   (record.source >> 32) & 0x3,
            Reg.CPL_DST_LO:   record.destination & 0xFFFFFFFF,
            Reg.CPL_DST_HI:   (record.destination >> 32) & 0x3,
            Reg.CPL_INFO:     record.info_word(),
            Reg.CPL_SWAPS:    record.swaps_word(),
            Reg.CPL_MOVED_LO: record.moved_mask & 0xFFFFFFFF,
            Reg.CPL_MOVED_HI: (record.moved_mask >> 32) & 0xFFFFFFFF,
        }
        return views[register]

    def _push_descriptor(self, value: int) -> int:
        opcode = Opcode(value & 0x3)
        if opcode == Opcode.RESERVED:
            return ERROR
        if self.handshake:
            return ERROR
        registers = self.registers
        descriptor = Descriptor(
            opcode=opcode,
            entry=(value >> 4) & 0xF,
            source=registers[Reg.DESC_SRC_LO] | (registers[Reg.DESC_SRC_HI] << 32),
            destination=registers[Reg.DESC_DST_LO] | (registers[Reg.DESC_DST_HI] << 32),
            head=registers[Reg.DESC_HEAD_LO] | (registers[Reg.DESC_HEAD_HI] << 32),
        )

        # A RELEASE passes the queue, whether ENABLE is set or not
        if opcode == Opcode.RELEASE:
            self._log("take", descriptor=descriptor)
            if descriptor.entry < self.tracker_depth:
                entry = self.entries[descriptor.entry]
                if entry is not None and entry.held and entry.release_at is None:
                    entry.release_at = self.cycle + RETIRE_GUARD
            return OKAY

        if len(self.descriptor_fifo) >= DESC_FIFO_DEPTH:
            return ERROR
        self.descriptor_fifo.append(descriptor)
        self._log("push", descriptor=descriptor)
        return OKAY

    def record_registers(self):
        return {register: self._read_register(register) for register in (
            Reg.CPL_SRC_LO, Reg.CPL_SRC_HI, Reg.CPL_DST_LO, Reg.CPL_DST_HI,
            Reg.CPL_INFO, Reg.CPL_SWAPS, Reg.CPL_MOVED_LO, Reg.CPL_MOVED_HI)}

    # ------------------------------------------------------------------------
    # Completion FIFO
    # ------------------------------------------------------------------------

    def _write_record(self, record: CompletionRecord) -> None:
        if len(self.completion_fifo) >= CPL_FIFO_DEPTH:
            raise AssertionError("completion FIFO overflow, record reservation broken")
        self.completion_fifo.append(record)
        self._log("record", record=record)

    def _entry_record(self, entry: TrackerEntry, flags: Flag, moved_mask: int) -> CompletionRecord:
        if entry.poisoned:
            flags |= Flag.POISONED
        return CompletionRecord(
            source=entry.source,
            destination=entry.destination,
            flags=flags,
            entry=entry.index,
            corrected=min(entry.corrected, CORRECTED_MAX),
            uncorrectable=min(entry.uncorrectable, CORRECTED_MAX),
            swapped=min(entry.swapped, SWAPS_MAX),
            not_swapped=min(entry.not_swapped, SWAPS_MAX),
            moved_mask=moved_mask,
        )

    # ------------------------------------------------------------------------
    # Lookup port
    # ------------------------------------------------------------------------

    def lookup_ready(self) -> bool:
        return self.core_phase == Phase.RUN and not self.core_reset_asserted

    def lookup(self, address: int) -> bool:
        """Present a lookup in the current cycle; True when it is accepted."""
        if not self.lookup_ready():
            return False
        if self.pending_lookups and self.pending_lookups[-1][0] == self.cycle:
            return False
        self.pending_lookups.append((self.cycle, address & ((1 << LINE_BITS) - 1)))
        return True

    def _entry_for_frame(self, frame: int):
        for entry in self.entries:
            if entry is not None and frame in (entry.source, entry.destination):
                return entry
        return None

    def _resolve_lookups(self) -> None:
        while self.pending_lookups and self.pending_lookups[0][0] < self.cycle:
            accepted, address = self.pending_lookups.popleft()
            frame, index = split_line_address(address)
            entry = self._entry_for_frame(frame)
            if entry is None:
                answer = lookup_answer(frame, None, None)
            else:
                answer = lookup_answer(frame, entry.pair(), entry.state_at(index, self.cycle))
            self.lookup_answers.append(
                TimedAnswer(accepted, accepted + LOOKUP_LATENCY, address, answer))

    def take_lookup_answers(self):
        answers = list(self.lookup_answers)
        self.lookup_answers.clear()
        return answers

    # ------------------------------------------------------------------------
    # Memory and retarget channels, environment side
    # ------------------------------------------------------------------------

    def accept_read(self):
        return self.read_requests.popleft() if self.read_requests else None

    def accept_write(self):
        return self.write_requests.popleft() if self.write_requests else None

    def accept_swap(self):
        return self.swap_requests.popleft() if self.swap_requests else None

    def _responses_ready(self) -> bool:
        return self.core_phase != Phase.RESET

    def read_beat(self, tag: int, last: bool, beat: int) -> None:
        if not self._responses_ready():
            raise ProtocolError("read response while the core is in reset")
        if tag not in self.reads_open:
            self.stray_responses += 1
            return
        beats = self.read_beats.setdefault(tag, [])
        if bool(last) != (len(beats) == 1):
            raise ProtocolError(f"read tag {tag}: beats out of order")
        beats.append(beat)
        if not last:
            return
        del self.read_beats[tag]
        self.reads_open.discard(tag)
        words = unpack_line(beats[0], beats[1])
        if tag < CHUNK_TAG_BASE:
            self._copy_data(tag, words)
        else:
            self._chunk_data(tag, words)

    def read_response(self, tag: int, words) -> None:
        beat0, beat1 = pack_line(words)
        self.read_beat(tag, False, beat0)
        self.read_beat(tag, True, beat1)

    def write_response(self, tag: int) -> None:
        if not self._responses_ready():
            raise ProtocolError("write response while the core is in reset")
        if tag not in self.writes_open:
            self.stray_responses += 1
            return
        entry = self.writes_open.pop(tag)
        index = tag & 0x3F
        if entry.response_cycle[index] is not None:
            raise ProtocolError(f"second write response for tag {tag}")
        entry.response_cycle[index] = self.cycle
        self._log("moved", entry=entry.index, line=index)

    def swap_response(self, tag: int, swapped: bool) -> None:
        if not self._responses_ready():
            raise ProtocolError("swap response while the core is in reset")
        if tag not in self.swap_tags:
            self.stray_responses += 1
            return
        entry = self.swap_tags.pop(tag)
        entry.swaps_open -= 1
        entry.last_swap_reply = self.cycle
        if swapped:
            entry.swapped += 1
        else:
            entry.not_swapped += 1

    def outstanding(self) -> int:
        return (
            len(self.read_requests) + len(self.write_requests) + len(self.swap_requests)
            + len(self.reads_open) + len(self.writes_open) + len(self.swap_tags)
        )

    # ------------------------------------------------------------------------
    # Core cycle
    # ------------------------------------------------------------------------

    def _core_cycle(self) -> None:
        if self.core_phase == Phase.RESET:
            return

        if self.core_phase == Phase.RUN:
            self._schedule()
            self._copy_claims()
            self._copy_reads()
            self._walks()

        self._retire()
        self._resolve_lookups()
        self._free_retired()

        if self.core_phase == Phase.DRAIN:
            self._drain_check()

    # ------------------------------------------------------------------------
    # Scheduler
    # ------------------------------------------------------------------------

    def _walks_in_progress(self) -> bool:
        for entry in self.entries:
            if entry is not None and not entry.walk_ended():
                return True
        return False

    def _frame_in_use(self, frame: int) -> bool:
        return self._entry_for_frame(frame) is not None

    def _schedule(self) -> None:
        if not self.enabled():
            return
        if self.cycle < self.cache_clear_until or not self.descriptor_fifo:
            return
        descriptor = self.descriptor_fifo[0]

        if descriptor.opcode == Opcode.INVALIDATE:
            if self._walks_in_progress() or self.chunk_tags:
                return
            self.descriptor_fifo.popleft()
            self.cache.clear()
            self.cache_clear_until = self.cycle + CACHE_SETS
            self._log("take", descriptor=descriptor)
            return

        free = [i for i, entry in enumerate(self.entries) if entry is None]
        if not free:
            return
        if self.entries_in_use() + len(self.completion_fifo) >= RECORD_BUDGET:
            return
        if self._frame_in_use(descriptor.source) or self._frame_in_use(descriptor.destination):
            return
        self.descriptor_fifo.popleft()
        self._log("take", descriptor=descriptor)

        if descriptor.source == descriptor.destination:
            self._write_record(CompletionRecord(
                source=descriptor.source,
                destination=descriptor.destination,
                flags=Flag.SAME_FRAME,
                entry=0,
            ))
            return

        index = free[0]
        self.entries[index] = TrackerEntry(
            index=index,
            source=descriptor.source,
            destination=descriptor.destination,
            head=descriptor.head,
            arena=self.registers[Reg.ARENA_BASE],
            taken=self.cycle,
            chunk_index=descriptor.head,
        )

    # ------------------------------------------------------------------------
    # Copy engine
    # ------------------------------------------------------------------------

    def _copy_claims(self) -> None:
        if self.copy_stall or len(self.copy_tags) >= COPY_TAGS:
            return
        for entry in self.entries:
            if entry is None or entry.next_claim >= LINES_PER_FRAME:
                continue
            open_lines = sum(
                1 for i in range(entry.next_claim)
                if entry.response_cycle[i] is None)
            if open_lines >= self.copy_window:
                continue
            tag = min(set(range(COPY_TAGS)) - set(self.copy_tags))
            index = entry.next_claim
            entry.next_claim += 1
            entry.claim_cycle[index] = self.cycle
            self.copy_tags[tag] = (entry, index)
            self.claim_queue.append((self.cycle + ORDER_GUARD, tag))
            return

    def _copy_reads(self) -> None:
        while self.claim_queue and self.claim_queue[0][0] <= self.cycle:
            _, tag = self.claim_queue.popleft()
            entry, index = self.copy_tags[tag]
            self.read_requests.append(
                ReadRequest(line_address(entry.source, index), tag, self.cycle))
            self.reads_open.add(tag)

    def _copy_data(self, tag: int, words) -> None:
        entry, index = self.copy_tags.pop(tag)
        results = [secded_decode(data, check) for data, check in words]
        entry.count_words(results)
        written = []
        for (data, _), result in zip(words, results):
            if result.status == Decode.UNCORRECTABLE:
                written.append((data, poisoned_check(data)))
                entry.poisoned = True
            else:
                written.append((result.data, secded_check(result.data)))
        if self.core_phase != Phase.RUN:
            return
        write_tag = (entry.index << 6) | index
        self.write_requests.append(WriteRequest(
            line_address(entry.destination, index), write_tag, pack_line(written), self.cycle))
        self.writes_open[write_tag] = entry

    # ------------------------------------------------------------------------
    # List walk
    # ------------------------------------------------------------------------

    def _walks(self) -> None:
        for entry in self.entries:
            if entry is None:
                continue
            if entry.walk == Walk.FETCH:
                address = chunk_line_address(entry.arena, entry.chunk_index)
                cached = self.cache.get(address)
                if cached is not None:
                    self._chunk_words(entry, list(cached))
                elif len(self.chunk_tags) < CHUNK_TAGS:
                    tag = min(set(range(CHUNK_TAG_BASE, CHUNK_TAG_BASE + CHUNK_TAGS))
                              - set(self.chunk_tags))
                    self.chunk_tags[tag] = (entry, address)
                    entry.chunk_tag = tag
                    entry.walk = Walk.WAITING
                    self.read_requests.append(ReadRequest(address, tag, self.cycle))
                    self.reads_open.add(tag)
            self._issue_swaps(entry)

    def _chunk_data(self, tag: int, words) -> None:
        entry, address = self.chunk_tags.pop(tag)
        entry.chunk_tag = None
        results = [secded_decode(data, check) for data, check in words]
        entry.count_words(results)
        if any(result.status == Decode.UNCORRECTABLE for result in results):
            entry.walk = Walk.ERROR
            self._note_walk_end(entry)
            self._log("list_error", entry=entry.index, chunk=address)
            return
        data_words = [result.data for result in results]
        self.cache.fill(address, data_words)
        self._chunk_words(entry, data_words)

    def _chunk_words(self, entry: TrackerEntry, data_words) -> None:
        chunk = decode_chunk(data_words)
        entry.backpointers.extend(chunk.entries)
        if chunk.last:
            entry.walk = Walk.DONE
        else:
            entry.chunk_index = chunk.next_index
            entry.walk = Walk.FETCH
        self._note_walk_end(entry)

    def _issue_swaps(self, entry: TrackerEntry) -> None:
        if self.core_phase != Phase.RUN:
            return
        while entry.backpointers and len(self.swap_tags) < SWAP_TAGS:
            tag = min(set(range(SWAP_TAGS)) - set(self.swap_tags))
            remap_entry = entry.backpointers.popleft()
            self.swap_tags[tag] = entry
            entry.swaps_open += 1
            entry.swaps_issued += 1
            self.swap_requests.append(SwapRequest(
                remap_entry, entry.source, entry.destination, tag, self.cycle))
        self._note_walk_end(entry)

    def _note_walk_end(self, entry: TrackerEntry) -> None:
        if entry.walk_end is None and entry.walk_ended():
            entry.walk_end = self.cycle
            self._log("walk_end", entry=entry.index)

    # ------------------------------------------------------------------------
    # Retirement and list-error hold
    # ------------------------------------------------------------------------

    def _retire(self) -> None:
        for entry in self.entries:
            if entry is None or entry.retire_cycle is not None:
                continue

            if entry.held:
                if entry.release_at is not None and self.cycle >= entry.release_at:
                    entry.retire_cycle = self.cycle
                    self._log("retire", entry=entry.index, released=True)
                continue

            if not entry.walk_ended() or entry.swaps_open:
                continue
            if not entry.all_moved(self.cycle):
                continue

            if entry.walk == Walk.ERROR:
                entry.held = True
                self._write_record(self._entry_record(entry, Flag.LIST_ERROR, (1 << 64) - 1))
                self._log("held", entry=entry.index)
                continue

            quiet_from = entry.last_swap_reply if entry.swaps_issued else entry.walk_end
            if self.cycle < quiet_from + RETIRE_GUARD:
                continue
            entry.retire_cycle = self.cycle
            self._write_record(self._entry_record(entry, Flag.NONE, (1 << 64) - 1))
            self._log("retire", entry=entry.index, released=False)

    def _free_retired(self) -> None:
        for i, entry in enumerate(self.entries):
            if entry is not None and entry.retire_cycle is not None:
                self.entries[i] = None

    # ------------------------------------------------------------------------
    # Core reset
    # ------------------------------------------------------------------------

    def assert_core_reset(self) -> None:
        if self.core_reset_asserted:
            return
        if self.fabric_reset_asserted:
            self.resets_together = True
        self.core_reset_asserted = True
        self.core_reset_start = self.cycle
        self.core_reset_fabric_start = self.fabric_cycle
        self.core_release_fabric = None
        if self.fabric_reset_asserted:
            self._reset_both()
        elif self.core_phase == Phase.RUN:
            self.core_phase = Phase.DRAIN
            self.drain_start = self.cycle
            self._log("drain")

    def _reset_both(self) -> None:
        # No drain, abandon records or handshake. The memory fabric and the
        # remap pipeline are reset as well and owe the core nothing, and the
        # completion FIFO is emptied when the fabric domain is released.
        if self.core_phase == Phase.RESET:
            return
        self._reset_core_state()
        self.core_phase = Phase.RESET
        self._log("reset_both")

    def _drain_check(self) -> None:
        if self.outstanding() and self.cycle - self.drain_start < DRAIN_LIMIT:
            return
        self._log("drain_end", outstanding=self.outstanding())

        # Abandon records
        for entry in self.entries:
            if entry is None or entry.held:
                continue
            self._write_record(
                self._entry_record(entry, Flag.ABANDONED, entry.moved_mask(self.cycle)))

        # Handshake and reset
        self.handshake = True
        dropped = len(self.descriptor_fifo)
        self.descriptor_fifo.clear()
        self._log("handshake", dropped=dropped)
        self._reset_core_state()
        self.core_phase = Phase.RESET

    def release_core_reset(self) -> None:
        if not self.core_reset_asserted:
            return
        if self.cycle - self.core_reset_start < CORE_RESET_MIN_CORE:
            raise ProtocolError("rst_core_n held low for fewer than 4,224 clk_core cycles")
        if self.fabric_cycle - self.core_reset_fabric_start < CORE_RESET_MIN_FABRIC:
            raise ProtocolError("rst_core_n held low for fewer than 1,243 clk_fabric cycles")
        if self.core_phase != Phase.RESET:
            raise AssertionError("core reset sequence did not reach the reset step")
        self.core_reset_asserted = False
        self.core_release_fabric = self.fabric_cycle
        self.core_phase = Phase.RUN
        self.handshake = False
        self.cache.clear()
        self.cache_clear_until = self.cycle + CACHE_SETS
        self._log("core_release")

    # ------------------------------------------------------------------------
    # Fabric reset
    # ------------------------------------------------------------------------

    def assert_fabric_reset(self) -> None:
        if self.fabric_reset_asserted:
            return
        if self.core_reset_asserted:
            self.resets_together = True
        self.fabric_reset_asserted = True
        self.fabric_reset_start = self.fabric_cycle
        self.fabric_reset_core_start = self.cycle
        dropped = len(self.descriptor_fifo)
        self._reset_fabric_state()
        self._log("fabric_reset", dropped=dropped)
        if self.core_reset_asserted:
            self._reset_both()

    def release_fabric_reset(self) -> None:
        if not self.fabric_reset_asserted:
            return
        if self.fabric_cycle - self.fabric_reset_start < FABRIC_RESET_MIN_FABRIC:
            raise ProtocolError("rst_fabric_n held low for fewer than 8 clk_fabric cycles")
        if self.cycle - self.fabric_reset_core_start < FABRIC_RESET_MIN_CORE:
            raise ProtocolError("rst_fabric_n held low for fewer than 16 clk_core cycles")
        if self.resets_together:
            if self.core_reset_asserted:
                raise ProtocolError("rst_fabric_n released while rst_core_n is low")
            if self.fabric_cycle - self.core_release_fabric < BOTH_RESET_GAP_FABRIC:
                raise ProtocolError("rst_fabric_n released within 8 clk_fabric cycles of rst_core_n")
            self.completion_fifo.clear()
            self.resets_together = False
        self.fabric_reset_asserted = False
        self.enable_low_since = self.fabric_reset_start
        self._log("fabric_release")
