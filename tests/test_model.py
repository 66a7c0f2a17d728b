# ============================================================================
# test_model.py  Directed tests of the Kirton-RCE reference model
# ============================================================================

import heapq
import itertools
import random
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model import kirton_rce as model  # noqa: E402
from model.kirton_rce import (  # noqa: E402
    CORE_RESET_MIN_CORE, CPL_FIFO_DEPTH, DATA_COLUMNS, DESC_FIFO_DEPTH, ERROR,
    LOOKUP_LATENCY, MOVED_LAG, OKAY, ORDER_GUARD, ORDER_LAG, RETIRE_GUARD, WAIT_LIMIT,
    CompletionRecord, Decode, Flag, Kind, KirtonRce, LineState, Opcode, Phase,
    ProtocolError, Reg, chunk_line_address, decode_chunk, encode_chunk,
    encode_words, line_address, line_state_at, lookup_answer, pack_beat,
    pack_line, poisoned_check, secded_check, secded_decode, unpack_beat,
    unpack_line, bytes_from_words, words_from_bytes,
)

VECTOR_FILE = ROOT / "tests" / "cases" / "secded_vectors.txt"
ALL_LINES   = (1 << 64) - 1

# Frames with bits 33:32 set, so that the HI staging registers are used
FRAME_A = 0x3_0000_0100
FRAME_B = 0x2_0000_0200
FRAME_C = 0x1_0000_0300
FRAME_D = 0x0_0000_0400
FRAME_E = 0x0_0000_0500
FRAME_F = 0x0_0000_0600


def line_words(value: int):
    return [(value * 0x9E3779B97F4A7C15 + k) & ALL_LINES for k in range(8)]


def flip(words, word: int, bit: int):
    data, check = words[word]
    if bit < 64:
        data ^= 1 << bit
    else:
        check ^= 1 << (bit - 64)
    words[word] = (data, check)


# ============================================================================
# Test bench
# ============================================================================

class Bench:
    """Memory fabric, remap table, host and firmware around the model."""

    def __init__(self, tracker_depth=8, read_latency=7, write_latency=5, swap_latency=4):
        self.rce = KirtonRce(tracker_depth=tracker_depth)
        self.read_latency = read_latency
        self.write_latency = write_latency
        self.swap_latency = swap_latency
        self.memory = {}
        self.remap = {}
        self.queue = []
        self.sequence = itertools.count()
        self.hold_write_responses = False
        self.held_writes = []
        self.partner_generation = 0
        self.reads = []
        self.writes = []
        self.swaps = []
        self.swap_replies = []
        self.answers = []
        self.host_pending = {}
        self.host_current = {}
        self.host_retries = 0
        self.arena = 0
        self.run(40)

    # ------------------------------------------------------------------------
    # Environment
    # ------------------------------------------------------------------------

    def at(self, cycle, action):
        heapq.heappush(self.queue, (cycle, next(self.sequence), action))

    # A response is lost if the memory fabric and the remap pipeline are
    # reset before it is due.
    def respond(self, cycle, action):
        generation = self.partner_generation

        def deliver():
            if generation == self.partner_generation:
                action()

        self.at(cycle, deliver)

    def reset_partners(self):
        self.partner_generation += 1
        self.held_writes = []

    def read_line(self, address):
        return list(self.memory.get(address, encode_words([0] * 8)))

    def _swap_reply(self, tag, hit):
        self.swap_replies.append(self.rce.cycle)
        self.rce.swap_response(tag, hit)

    def step(self):
        rce = self.rce
        now = rce.cycle
        while self.queue and self.queue[0][0] <= now:
            _, _, action = heapq.heappop(self.queue)
            action()

        while (request := rce.accept_read()) is not None:
            self.reads.append((now, request))
            words = self.read_line(request.line)
            self.respond(now + self.read_latency,
                         lambda tag=request.tag, words=words: rce.read_response(tag, words))

        while (request := rce.accept_write()) is not None:
            self.writes.append((now, request))
            self.memory[request.line] = unpack_line(*request.beats)
            if self.hold_write_responses:
                self.held_writes.append(request.tag)
            else:
                self.respond(now + self.write_latency,
                             lambda tag=request.tag: rce.write_response(tag))

        while (request := rce.accept_swap()) is not None:
            self.swaps.append((now, request))
            hit = self.remap.get(request.entry) == request.old_frame
            if hit:
                self.remap[request.entry] = request.new_frame
            self.respond(now + self.swap_latency,
                         lambda tag=request.tag, hit=hit: self._swap_reply(tag, hit))

        rce.tick()
        for answer in rce.take_lookup_answers():
            self.answers.append(answer)
            self._host_answer(answer)

    def run(self, cycles):
        for _ in range(cycles):
            self.step()

    def run_until(self, condition, limit=20000):
        for _ in range(limit):
            if condition():
                return
            self.step()
        raise AssertionError(f"condition not met within {limit} cycles")

    def release_writes(self):
        self.hold_write_responses = False
        for tag in self.held_writes:
            self.respond(self.rce.cycle, lambda tag=tag: self.rce.write_response(tag))
        self.held_writes = []

    # ------------------------------------------------------------------------
    # Host
    # ------------------------------------------------------------------------

    def host_write(self, frame, index, value):
        address = line_address(frame, index)
        if not self.rce.lookup(address):
            return False
        self.host_pending[(self.rce.cycle, address)] = (index, value)
        return True

    def _host_answer(self, answer):
        key = (answer.accepted, answer.line)
        if key not in self.host_pending:
            return
        index, value = self.host_pending.pop(key)
        if answer.answer.kind == Kind.RETRY:
            self.host_retries += 1
            return
        target = line_address(answer.answer.frame, index)

        # Worst-case remap pipeline, the write reaches the ordering point
        # ORDER_LAG cycles after its answer.
        def land(target=target, index=index, value=value):
            self.memory[target] = encode_words(line_words(value))
            self.host_current[index] = value
        self.at(answer.answered + ORDER_LAG, land)

    def host_idle(self):
        return not self.host_pending and not any(
            True for _, _, action in self.queue if getattr(action, "__name__", "") == "land")

    # ------------------------------------------------------------------------
    # Memory contents
    # ------------------------------------------------------------------------

    def fill_frame(self, frame, seed):
        for index in range(64):
            value = seed * 64 + index
            self.memory[line_address(frame, index)] = encode_words(line_words(value))
            self.host_current[index] = value

    def put_chunk(self, index, entries, next_index=0, last=True, flips=()):
        words = encode_words(encode_chunk(entries, next_index, last))
        for word, bit in flips:
            flip(words, word, bit)
        self.memory[chunk_line_address(self.arena, index)] = words

    def line_value(self, frame, index):
        words = self.memory[line_address(frame, index)]
        data = []
        for word, check in words:
            result = secded_decode(word, check)
            assert result.status == Decode.CLEAN
            data.append(result.data)
        return data

    # ------------------------------------------------------------------------
    # Firmware
    # ------------------------------------------------------------------------

    def write(self, register, value, expect=OKAY):
        response = self.rce.ahb_write(register, value)
        assert response == expect, f"write {register!r}: response {response}"

    def read(self, register):
        response, data = self.rce.ahb_read(register)
        assert response == OKAY
        return data

    def enable(self, irq=False):
        self.write(Reg.CTRL, 0x1 | (0x2 if irq else 0))

    def set_arena(self, value):
        self.write(Reg.ARENA_BASE, value)
        self.arena = value

    def post_move(self, source, destination, head=0, expect=OKAY):
        self.write(Reg.DESC_SRC_LO, source & 0xFFFFFFFF)
        self.write(Reg.DESC_SRC_HI, source >> 32)
        self.write(Reg.DESC_DST_LO, destination & 0xFFFFFFFF)
        self.write(Reg.DESC_DST_HI, destination >> 32)
        self.write(Reg.DESC_HEAD_LO, head & 0xFFFFFFFF)
        self.write(Reg.DESC_HEAD_HI, head >> 32)
        self.write(Reg.DESC_PUSH, Opcode.MOVE, expect)

    def post(self, opcode, entry=0, expect=OKAY):
        self.write(Reg.DESC_PUSH, int(opcode) | (entry << 4), expect)

    def record_count(self):
        return (self.read(Reg.STATUS) >> 4) & 0x1F

    def pop(self):
        assert self.read(Reg.STATUS) & 0x8, "no record to pop"
        info = self.read(Reg.CPL_INFO)
        swaps = self.read(Reg.CPL_SWAPS)
        record = CompletionRecord(
            source=self.read(Reg.CPL_SRC_LO) | (self.read(Reg.CPL_SRC_HI) << 32),
            destination=self.read(Reg.CPL_DST_LO) | (self.read(Reg.CPL_DST_HI) << 32),
            flags=Flag(info & 0xF),
            entry=(info >> 4) & 0xF,
            corrected=(info >> 8) & 0x3FF,
            uncorrectable=(info >> 18) & 0x3FF,
            swapped=swaps & 0xFFFF,
            not_swapped=swaps >> 16,
            moved_mask=self.read(Reg.CPL_MOVED_LO) | (self.read(Reg.CPL_MOVED_HI) << 32),
        )
        self.write(Reg.CPL_POP, 0)
        return record

    def wait_records(self, count, limit=20000):
        self.run_until(lambda: len(self.rce.completion_fifo) >= count, limit)

    def taken(self, opcode=None, source=None):
        cycles = []
        for cycle, name, details in self.rce.events:
            if name != "take":
                continue
            descriptor = details["descriptor"]
            if opcode is not None and descriptor.opcode != opcode:
                continue
            if source is not None and descriptor.source != source:
                continue
            cycles.append(cycle)
        return cycles

    def event_cycles(self, name):
        return [cycle for cycle, event, _ in self.rce.events if event == name]


def repair_frame(bench, record):
    """Firmware repair of an abandoned frame: current line values by mask."""
    values = {}
    for index in range(64):
        frame = record.destination if (record.moved_mask >> index) & 1 else record.source
        values[index] = bench.line_value(frame, index)
    return values


# ============================================================================
# Hsiao code
# ============================================================================

def test_hsiao_columns_follow_the_listed_order():
    assert len(DATA_COLUMNS) == 64
    assert len(set(DATA_COLUMNS)) == 64
    assert all(bin(column).count("1") == 3 for column in DATA_COLUMNS[:56])
    assert list(DATA_COLUMNS[:3]) == [0x07, 0x0B, 0x0D]
    assert list(DATA_COLUMNS[56:]) == [0x1F, 0x2F, 0x37, 0x3B, 0x3D, 0x3E, 0x4F, 0x57]
    assert all(secded_check(1 << j) == DATA_COLUMNS[j] for j in range(64))


def test_hsiao_corrects_every_single_bit_position():
    rng = random.Random(1)
    for data in [0, ALL_LINES, 0x0123456789ABCDEF] + [rng.getrandbits(64) for _ in range(8)]:
        check = secded_check(data)
        assert secded_decode(data, check).status == Decode.CLEAN
        for bit in range(64):
            result = secded_decode(data ^ (1 << bit), check)
            assert result.status == Decode.CORRECTED, bit
            assert result.data == data, bit
        for bit in range(8):
            result = secded_decode(data, check ^ (1 << bit))
            assert result.status == Decode.CORRECTED, 64 + bit
            assert result.data == data


def test_hsiao_detects_double_errors():
    rng = random.Random(2)
    for _ in range(2000):
        data = rng.getrandbits(64)
        word = data | (secded_check(data) << 64)
        first, second = rng.sample(range(72), 2)
        word ^= (1 << first) | (1 << second)
        result = secded_decode(word & ALL_LINES, word >> 64)
        assert result.status == Decode.UNCORRECTABLE


def test_poisoned_word_is_always_uncorrectable():
    rng = random.Random(3)
    for _ in range(5000):
        data = rng.getrandbits(64)
        assert secded_decode(data, poisoned_check(data)).status == Decode.UNCORRECTABLE
    assert secded_decode(0, poisoned_check(0)).status == Decode.UNCORRECTABLE
    assert secded_decode(ALL_LINES, poisoned_check(ALL_LINES)).status == Decode.UNCORRECTABLE


# ============================================================================
# Packing and chunk format
# ============================================================================

def test_beat_layout():
    words = [(0x1111 * (i + 1), 0xA0 + i) for i in range(4)]
    beat = pack_beat(words)
    assert beat.bit_length() <= 288
    for i in range(4):
        assert (beat >> (64 * i)) & ALL_LINES == words[i][0]
        assert (beat >> (256 + 8 * i)) & 0xFF == words[i][1]
    assert unpack_beat(beat) == words


def test_line_packing_and_byte_order():
    raw = bytes(range(64))
    data = words_from_bytes(raw)
    assert data[0] == 0x0706050403020100
    assert bytes_from_words(data) == raw
    beat0, beat1 = pack_line(encode_words(data))
    assert beat0 & 0xFF == 0 and beat1 & 0xFF == 32
    assert [word for word, _ in unpack_line(beat0, beat1)] == data


def test_chunk_format():
    words = encode_chunk([5, 0xFFFFFFFF, 7], next_index=0xA_1234_5678, last=False, filler=ALL_LINES)
    assert words[0] == 0xA_1234_5678 | (3 << 36)
    chunk = decode_chunk([word | (0xFFFFFF << 40 if k == 0 else 0xFFFFFFFF << 32)
                          for k, word in enumerate(words)])
    assert chunk.next_index == 0xA_1234_5678
    assert chunk.count == 3 and not chunk.last
    assert chunk.entries == (5, 0xFFFFFFFF, 7)
    assert decode_chunk(encode_chunk([], last=True)).last
    assert chunk_line_address(0xB, 0x12_3456_789A) == (0xB << 36) | 0x2_3456_789A


# ============================================================================
# Secded vector file
# ============================================================================

def load_generator():
    sys.path.insert(0, str(ROOT / "scripts"))
    import gen_secded_vectors
    return gen_secded_vectors


def check_vectors(lines):
    count = 0
    for line in lines:
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        assert len(fields) == 5, line
        data, check, status, decoded = int(fields[0], 16), int(fields[1], 16), int(fields[2]), int(fields[3], 16)
        result = secded_decode(data, check)
        expected = {Decode.CLEAN: 0, Decode.CORRECTED: 1, Decode.UNCORRECTABLE: 2}[result.status]
        assert status == expected, line
        assert decoded == result.data, line
        if status == 0:
            assert check == secded_check(data), line
        count += 1
    return count


def test_vector_file_is_current_and_correct():
    generator = load_generator()
    text = VECTOR_FILE.read_text()
    assert text == generator.build_text(), "vector file differs from its generator"
    lines = text.splitlines()
    assert check_vectors(lines) >= 300
    assert "Generated by" in text.splitlines()[3]


def test_vector_check_rejects_a_bad_vector():
    lines = VECTOR_FILE.read_text().splitlines()
    index = next(i for i, line in enumerate(lines) if "data_bit_5" in line)
    fields = lines[index].split()
    fields[3] = f"{int(fields[3], 16) ^ 1:016x}"
    lines[index] = " ".join(fields)
    with pytest.raises(AssertionError):
        check_vectors(lines)


# ============================================================================
# Lookup answer function
# ============================================================================

def test_lookup_answer_table():
    pair = (FRAME_A, FRAME_B)
    assert lookup_answer(FRAME_C, None, None) == model.LookupAnswer(Kind.OLD, FRAME_C)
    for frame in pair:
        assert lookup_answer(frame, pair, LineState.OLD) == model.LookupAnswer(Kind.OLD, FRAME_A)
        assert lookup_answer(frame, pair, LineState.IN_FLIGHT) == model.LookupAnswer(Kind.RETRY, 0)
        assert lookup_answer(frame, pair, LineState.MOVED) == model.LookupAnswer(Kind.NEW, FRAME_B)


def test_line_state_timing():
    claim, response = 100, 200
    assert line_state_at(99, claim, None) == LineState.OLD
    assert line_state_at(100, claim, None) == LineState.IN_FLIGHT
    # A lookup accepted in n reads the state of n + 1
    assert line_state_at(response + MOVED_LAG - 1 + 1, claim, response) == LineState.IN_FLIGHT
    assert line_state_at(response + MOVED_LAG + 1, claim, response) == LineState.MOVED
    assert model.earliest_copy_read(50) == 50 + 18


def test_lookup_pipeline_one_per_cycle():
    bench = Bench()
    rce = bench.rce
    start = rce.cycle
    assert rce.lookup(line_address(FRAME_C, 3))
    assert not rce.lookup(line_address(FRAME_C, 4))
    bench.step()
    assert rce.lookup(line_address(FRAME_C, 5))
    bench.run(4)
    assert [(answer.accepted, answer.answered) for answer in bench.answers] == [
        (start, start + LOOKUP_LATENCY), (start + 1, start + 1 + LOOKUP_LATENCY)]
    assert all(answer.answer == model.LookupAnswer(Kind.OLD, FRAME_C) for answer in bench.answers)


# ============================================================================
# Registers and AHB access rules
# ============================================================================

def test_register_access_rules():
    bench = Bench(tracker_depth=10)
    rce = bench.rce
    assert rce.ahb_read(Reg.ID) == (OKAY, 0x5243_02_0A)

    # Illegal accesses
    assert rce.ahb_read(0x002) == (ERROR, 0)
    assert rce.ahb_read(Reg.CTRL, size=1) == (ERROR, 0)
    assert rce.ahb_write(0x02C, 1) == ERROR
    assert rce.ahb_read(0x058) == (ERROR, 0)
    assert rce.ahb_read(0xFFC) == (ERROR, 0)
    assert rce.ahb_write(Reg.CPL_POP, 0) == ERROR
    assert rce.ahb_write(Reg.DESC_PUSH, 3) == ERROR
    assert not rce.descriptor_fifo

    # Read-only and write-only registers
    assert rce.ahb_write(Reg.ID, 0) == OKAY
    assert bench.read(Reg.ID) == 0x5243_02_0A
    assert rce.ahb_write(Reg.STATUS, ALL_LINES & 0xFFFFFFFF) == OKAY
    assert bench.read(Reg.DESC_PUSH) == 0
    assert bench.read(Reg.CPL_POP) == 0
    assert bench.read(Reg.CPL_INFO) == 0

    # Unnamed bits
    bench.write(Reg.DESC_SRC_HI, 0xFFFFFFFF)
    assert bench.read(Reg.DESC_SRC_HI) == 0x3
    bench.write(Reg.DESC_HEAD_HI, 0xFFFFFFFF)
    assert bench.read(Reg.DESC_HEAD_HI) == 0xF
    bench.write(Reg.CTRL, 0xFFFFFFFC)
    assert bench.read(Reg.CTRL) == 0x1F00

    # Descriptor FIFO depth, staging kept
    bench.post_move(FRAME_A, FRAME_B, head=0x9_0000_0001)
    for _ in range(DESC_FIFO_DEPTH - 1):
        bench.post(Opcode.INVALIDATE)
    assert bench.read(Reg.STATUS) & 0x4
    bench.post(Opcode.INVALIDATE, expect=ERROR)
    assert len(rce.descriptor_fifo) == DESC_FIFO_DEPTH
    assert rce.descriptor_fifo[0].head == 0x9_0000_0001
    assert rce.descriptor_fifo[0].source == FRAME_A
    assert bench.read(Reg.DESC_DST_HI) == FRAME_B >> 32


def test_arena_base_write_rule():
    bench = Bench()
    bench.set_arena(0x5)
    assert bench.read(Reg.ARENA_BASE) == 0x5

    bench.enable()
    bench.write(Reg.ARENA_BASE, 0x6, expect=ERROR)
    bench.write(Reg.CTRL, 0)
    bench.write(Reg.ARENA_BASE, 0x6, expect=ERROR)
    bench.run(20)
    bench.write(Reg.ARENA_BASE, 0x6, expect=ERROR)
    bench.run(10)
    assert bench.rce.fabric_cycle - bench.rce.enable_low_since >= 8
    assert bench.read(Reg.STATUS) & 0x1
    bench.set_arena(0x6)
    assert bench.read(Reg.ARENA_BASE) == 0x6

    # A frame still in motion keeps IDLE low
    bench.fill_frame(FRAME_A, 1)
    bench.put_chunk(0, [])
    bench.hold_write_responses = True
    bench.enable()
    bench.post_move(FRAME_A, FRAME_B)
    bench.run(100)
    bench.write(Reg.CTRL, 0)
    bench.run(60)
    assert not bench.read(Reg.STATUS) & 0x1
    bench.write(Reg.ARENA_BASE, 0x7, expect=ERROR)
    bench.release_writes()
    bench.wait_records(1)
    assert bench.read(Reg.STATUS) & 0x1
    bench.set_arena(0x7)


# ============================================================================
# Relocation, records and scheduling
# ============================================================================

def test_move_copies_swaps_and_retires():
    bench = Bench()
    bench.set_arena(0x2)
    bench.fill_frame(FRAME_A, 7)
    bench.put_chunk(0x10, [1, 2, 3], next_index=0x11, last=False)
    bench.put_chunk(0x11, [4])
    bench.remap.update({1: FRAME_A, 2: FRAME_A, 3: FRAME_C, 4: FRAME_A})
    bench.enable(irq=True)
    bench.post_move(FRAME_A, FRAME_B, head=0x10)
    bench.wait_records(1)
    assert bench.rce.irq()
    record = bench.pop()
    assert not bench.rce.irq()
    assert record == CompletionRecord(FRAME_A, FRAME_B, Flag.NONE, 0, 0, 0, 3, 1, ALL_LINES)
    assert bench.remap == {1: FRAME_B, 2: FRAME_B, 3: FRAME_C, 4: FRAME_B}
    for index in range(64):
        assert bench.line_value(FRAME_B, index) == line_words(7 * 64 + index)
    chunk_reads = [request.line for _, request in bench.reads if request.tag >= 64]
    assert chunk_reads == [chunk_line_address(2, 0x10), chunk_line_address(2, 0x11)]
    assert all(request.tag == (0 << 6) | (request.line & 0x3F) for _, request in bench.writes)


def test_copy_errors_corrected_and_poisoned():
    bench = Bench()
    bench.fill_frame(FRAME_A, 3)
    flip(bench.memory[line_address(FRAME_A, 3)], 1, 17)
    flip(bench.memory[line_address(FRAME_A, 7)], 0, 64 + 5)
    bad = bench.memory[line_address(FRAME_A, 9)]
    flip(bad, 6, 2)
    flip(bad, 6, 40)
    received = bad[6][0]
    bench.put_chunk(0, [])
    bench.enable()
    bench.post_move(FRAME_A, FRAME_B)
    bench.wait_records(1)
    record = bench.pop()
    assert record.flags == Flag.POISONED
    assert (record.corrected, record.uncorrectable) == (2, 1)
    assert bench.line_value(FRAME_B, 3) == line_words(3 * 64 + 3)
    assert bench.line_value(FRAME_B, 7) == line_words(3 * 64 + 7)
    data, check = bench.memory[line_address(FRAME_B, 9)][6]
    assert data == received
    assert check == secded_check(received) ^ 0x03
    assert secded_decode(data, check).status == Decode.UNCORRECTABLE


def test_word_counts_saturate():
    bench = Bench()
    bench.fill_frame(FRAME_A, 4)
    for index in range(64):
        for word in range(8):
            flip(bench.memory[line_address(FRAME_A, index)], word, (index + word) % 72)
    for index in range(64):
        bench.put_chunk(0x100 + index, [], next_index=0x101 + index, last=index == 63,
                        flips=[(word, 3 * word + 1) for word in range(8)])
    bench.enable()
    bench.post_move(FRAME_A, FRAME_B, head=0x100)
    bench.wait_records(1)
    record = bench.pop()
    assert record.corrected == 1023
    assert record.flags == Flag.NONE
    assert CompletionRecord(0, 0, Flag.NONE, 0, swapped=70000, not_swapped=65535).swaps_word() == 0xFFFFFFFF


def test_same_frame_record():
    bench = Bench()
    bench.enable()
    bench.post_move(FRAME_C, FRAME_C, head=0x55)
    bench.wait_records(1)
    record = bench.pop()
    assert record == CompletionRecord(FRAME_C, FRAME_C, Flag.SAME_FRAME, 0)
    assert record.moved_mask == 0
    assert bench.rce.entries_in_use() == 0
    assert not bench.reads and not bench.writes and not bench.swaps


def test_two_descriptors_naming_one_frame():
    bench = Bench()
    bench.fill_frame(FRAME_A, 5)
    bench.fill_frame(FRAME_E, 6)
    bench.put_chunk(0, [9])
    bench.put_chunk(1, [])
    bench.remap[9] = FRAME_A
    bench.enable()
    bench.post_move(FRAME_A, FRAME_B, head=0)
    bench.post_move(FRAME_B, FRAME_C, head=1)
    bench.post_move(FRAME_E, FRAME_F, head=1)
    bench.wait_records(3)

    first_retire = bench.event_cycles("retire")[0]
    second_take = bench.taken(source=FRAME_B)[0]
    third_take = bench.taken(source=FRAME_E)[0]
    assert bench.taken(source=FRAME_A)[0] < first_retire < second_take <= third_take
    records = [bench.pop() for _ in range(3)]
    assert [(record.source, record.destination) for record in records] == [
        (FRAME_A, FRAME_B), (FRAME_B, FRAME_C), (FRAME_E, FRAME_F)]
    for index in range(64):
        assert bench.line_value(FRAME_C, index) == line_words(5 * 64 + index)


def test_record_reservation_of_sixteen():
    bench = Bench(tracker_depth=12)
    bench.fill_frame(FRAME_A, 1)
    bench.fill_frame(FRAME_C, 2)
    bench.put_chunk(0, [])
    bench.enable()
    for k in range(15):
        while len(bench.rce.descriptor_fifo) >= DESC_FIFO_DEPTH:
            bench.step()
        bench.post_move(0x1000 + k, 0x1000 + k)
    bench.wait_records(15)

    bench.hold_write_responses = True
    bench.post_move(FRAME_A, FRAME_B)
    bench.run(5)
    assert bench.rce.entries_in_use() == 1
    bench.post_move(FRAME_C, FRAME_D)
    bench.run(300)
    assert bench.rce.entries_in_use() == 1
    assert len(bench.rce.descriptor_fifo) == 1

    assert bench.pop().flags == Flag.SAME_FRAME
    bench.run(5)
    assert bench.rce.entries_in_use() == 2
    bench.release_writes()
    bench.wait_records(16)
    assert bench.record_count() == 16

    bench.post_move(FRAME_E, FRAME_E)
    bench.run(200)
    assert bench.record_count() == 16
    assert len(bench.rce.descriptor_fifo) == 1


def test_retirement_follows_last_swap():
    bench = Bench(swap_latency=400)
    bench.fill_frame(FRAME_A, 8)
    bench.put_chunk(0, [21, 22])
    bench.remap.update({21: FRAME_A, 22: FRAME_A})
    bench.enable()
    bench.post_move(FRAME_A, FRAME_B)
    bench.run_until(lambda: len(bench.swap_replies) == 2, limit=2000)
    last_swap = bench.swap_replies[-1]
    while not bench.event_cycles("retire") or bench.rce.cycle < bench.event_cycles("retire")[0] + 8:
        bench.rce.lookup(line_address(FRAME_A, 12))
        bench.step()
    bench.run(4)
    retire = bench.event_cycles("retire")[0]
    assert retire >= last_swap + RETIRE_GUARD

    source_answers = [answer for answer in bench.answers if answer.accepted >= last_swap]
    for answer in source_answers:
        if answer.accepted <= model.last_source_lookup(last_swap):
            assert answer.answer == model.LookupAnswer(Kind.NEW, FRAME_B)
        if answer.accepted >= retire:
            assert answer.answer == model.LookupAnswer(Kind.OLD, FRAME_A)
    assert any(answer.answer.kind == Kind.OLD for answer in source_answers)


# ============================================================================
# Back-pointer cache and INVALIDATE
# ============================================================================

def run_list_change(invalidate):
    bench = Bench()
    bench.fill_frame(FRAME_A, 1)
    bench.fill_frame(FRAME_C, 2)
    bench.put_chunk(0x40, [1, 2, 3])
    bench.remap.update({1: FRAME_A, 2: FRAME_A, 3: FRAME_A})
    bench.enable()
    bench.post_move(FRAME_A, FRAME_B, head=0x40)
    bench.wait_records(1)
    assert bench.pop().swapped == 3
    assert bench.rce.cache.holds(chunk_line_address(0, 0x40))

    # List change, then INVALIDATE and MOVE back to back
    bench.put_chunk(0x40, [4, 5])
    bench.remap.update({4: FRAME_C, 5: FRAME_C})
    first_swaps = len(bench.swaps)
    if invalidate:
        bench.post(Opcode.INVALIDATE)
    bench.post_move(FRAME_C, FRAME_D, head=0x40)
    bench.wait_records(1)
    swapped = sorted(request.entry for _, request in bench.swaps[first_swaps:])
    return bench, bench.pop(), swapped


def test_invalidate_makes_the_move_see_the_new_list():
    bench, record, swapped = run_list_change(invalidate=True)
    assert swapped == [4, 5]
    assert (record.swapped, record.not_swapped) == (2, 0)
    assert bench.remap == {1: FRAME_B, 2: FRAME_B, 3: FRAME_B, 4: FRAME_D, 5: FRAME_D}


def test_missing_invalidate_walks_the_stale_list():
    bench, record, swapped = run_list_change(invalidate=False)
    assert swapped == [1, 2, 3]
    assert (record.swapped, record.not_swapped) == (0, 3)
    assert bench.remap[4] == FRAME_C


def test_invalidate_waits_for_the_walk():
    bench = Bench(read_latency=40)
    bench.fill_frame(FRAME_A, 1)
    for index in range(6):
        bench.put_chunk(0x80 + index, [30 + index], next_index=0x81 + index, last=index == 5)
    bench.enable()
    bench.post_move(FRAME_A, FRAME_B, head=0x80)
    bench.post(Opcode.INVALIDATE)
    bench.post_move(FRAME_C, FRAME_D, head=0x80)
    bench.wait_records(2)
    walk_end = bench.event_cycles("walk_end")[0]
    invalidate = bench.taken(opcode=Opcode.INVALIDATE)[0]
    second = bench.taken(source=FRAME_C)[0]
    assert walk_end <= invalidate
    assert second >= invalidate + 256
    chunk_reads = [request.line for _, request in bench.reads if request.tag >= 64]
    assert len(chunk_reads) == 12


# ============================================================================
# List errors and RELEASE
# ============================================================================

def held_bench():
    bench = Bench()
    bench.fill_frame(FRAME_A, 9)
    bench.put_chunk(0x20, [10, 11], next_index=0x21, last=False)
    bench.put_chunk(0x21, [12, 13], next_index=0x22, last=False, flips=[(2, 7), (2, 30)])
    bench.put_chunk(0x22, [14])
    bench.remap.update({k: FRAME_A for k in range(10, 15)})
    bench.enable()
    bench.post_move(FRAME_A, FRAME_B, head=0x20)
    bench.wait_records(1)
    return bench


def test_uncorrectable_chunk_word_holds_the_entry():
    bench = held_bench()
    rce = bench.rce
    record = bench.pop()
    assert record.flags == Flag.LIST_ERROR
    assert record.moved_mask == ALL_LINES
    assert (record.uncorrectable, record.swapped, record.not_swapped) == (1, 2, 0)
    assert sorted(request.entry for _, request in bench.swaps) == [10, 11]
    assert not rce.cache.holds(chunk_line_address(0, 0x21))
    assert rce.cache.holds(chunk_line_address(0, 0x20))
    assert [request.line for _, request in bench.reads if request.tag >= 64] == [
        chunk_line_address(0, 0x20), chunk_line_address(0, 0x21)]

    # Held and redirecting
    held_entry = record.entry
    assert rce.entries[held_entry].held
    for cycle in range(400):
        frame = FRAME_A if cycle % 2 else FRAME_B
        rce.lookup(line_address(frame, cycle % 64))
        bench.step()
    assert all(answer.answer == model.LookupAnswer(Kind.NEW, FRAME_B) for answer in bench.answers)
    assert not bench.read(Reg.STATUS) & 0x1

    # Firmware fixes the referrers, then releases, then moves A again
    bench.remap.update({12: FRAME_B, 13: FRAME_B, 14: FRAME_B})
    bench.post(Opcode.RELEASE, entry=held_entry)
    bench.post_move(FRAME_A, FRAME_E, head=0x22)
    bench.answers.clear()
    release = None
    while release is None or rce.cycle < release + 20:
        rce.lookup(line_address(FRAME_A, 1))
        bench.step()
        if release is None and bench.taken(opcode=Opcode.RELEASE):
            release = bench.taken(opcode=Opcode.RELEASE)[0]
    retire = bench.event_cycles("retire")[0]
    assert retire == release + RETIRE_GUARD
    before = [answer for answer in bench.answers if answer.accepted < retire]
    assert all(answer.answer.kind == Kind.NEW for answer in before)
    assert bench.taken(source=FRAME_A)[-1] > retire
    bench.wait_records(1)
    assert bench.pop().flags == Flag.NONE
    assert not rce.completion_fifo


def test_release_of_a_free_entry_has_no_effect():
    bench = Bench()
    bench.enable()
    bench.post(Opcode.RELEASE, entry=3)
    bench.post(Opcode.RELEASE, entry=15)
    bench.run(50)
    assert not bench.rce.descriptor_fifo
    assert not bench.rce.completion_fifo


def test_release_passes_a_held_move():
    # A MOVE naming a held frame waits at the head, with the FIFO full behind
    # it. The RELEASE passes them, and the MOVE then proceeds.
    bench = held_bench()
    rce = bench.rce
    record = bench.pop()
    bench.remap.update({12: FRAME_B, 13: FRAME_B, 14: FRAME_B})
    bench.put_chunk(0x30, [])
    bench.post_move(FRAME_B, FRAME_E, head=0x30)
    for frame in (FRAME_C, FRAME_D, FRAME_F):
        bench.fill_frame(frame, 3)
        bench.post_move(frame, frame + 0x100, head=0x30)
    assert len(rce.descriptor_fifo) == DESC_FIFO_DEPTH
    bench.run(500)
    assert rce.entries[record.entry].held
    assert len(rce.descriptor_fifo) == DESC_FIFO_DEPTH
    bench.post(Opcode.RELEASE, entry=record.entry)
    release = bench.taken(opcode=Opcode.RELEASE)[0]
    bench.run(RETIRE_GUARD + 2)
    assert rce.entries[record.entry] is None or not rce.entries[record.entry].held
    assert bench.event_cycles("retire")[-1] == release + RETIRE_GUARD
    bench.wait_records(4)
    flags = [bench.pop().flags for _ in range(4)]
    assert flags == [Flag.NONE] * 4
    assert not rce.descriptor_fifo


# ============================================================================
# Host accesses racing the copy
# ============================================================================

def race(line=5):
    bench = Bench()
    bench.fill_frame(FRAME_A, 2)
    bench.put_chunk(0, [])
    bench.enable()
    bench.post_move(FRAME_A, FRAME_B)
    value = 10_000
    while not bench.rce.completion_fifo:
        frame = FRAME_A if bench.rce.cycle % 2 else FRAME_B
        if bench.host_write(frame, line, value):
            value += 1
        bench.step()
    bench.run(ORDER_LAG + 8)

    read = next(request for _, request in bench.reads if request.line == line_address(FRAME_A, line))
    response = next(cycle for cycle, name, details in bench.rce.events
                    if name == "moved" and details["line"] == line)
    answers = [answer for answer in bench.answers if answer.line & 0x3F == line]
    return bench, read, response, answers


def check_race(bench, read, response, answers, line=5):
    kinds = [answer.answer.kind for answer in answers]
    assert kinds == sorted(kinds, key=lambda kind: {Kind.OLD: 0, Kind.RETRY: 1, Kind.NEW: 2}[kind])
    last_old = max(answer.answered for answer in answers if answer.answer.kind == Kind.OLD)
    assert read.presented >= last_old + ORDER_GUARD - 1
    for answer in answers:
        if answer.accepted >= model.first_moved_lookup(response):
            assert answer.answer == model.LookupAnswer(Kind.NEW, FRAME_B)
        else:
            assert answer.answer.kind != Kind.NEW
    assert bench.line_value(FRAME_B, line) == line_words(bench.host_current[line])


def test_host_write_racing_the_copy():
    bench, read, response, answers = race()
    assert {answer.answer.kind for answer in answers} == {Kind.OLD, Kind.RETRY, Kind.NEW}
    assert bench.host_retries > 0
    check_race(bench, read, response, answers)


def test_race_check_fails_without_the_order_guard(monkeypatch):
    monkeypatch.setattr(model, "ORDER_GUARD", 2)
    bench, read, response, answers = race()
    with pytest.raises(AssertionError):
        check_race(bench, read, response, answers)


# ============================================================================
# Core reset
# ============================================================================

def test_core_reset_with_half_the_frame_moved():
    bench = Bench()
    rce = bench.rce
    bench.fill_frame(FRAME_A, 11)
    bench.put_chunk(0, [40, 41])
    bench.remap.update({40: FRAME_A, 41: FRAME_A})
    bench.enable()
    bench.post_move(FRAME_A, FRAME_B)
    bench.run_until(lambda: rce.entries[0] is not None)
    entry = rce.entries[0]

    # Copy lines 0 to 31 only, with host writes all over the frame
    rng = random.Random(4)
    value = 50_000
    while entry.moved_mask() != 0xFFFFFFFF:
        if entry.next_claim >= 32:
            rce.copy_stall = True
        if rng.random() < 0.5:
            index = rng.randrange(64)
            if bench.host_write(rng.choice([FRAME_A, FRAME_B]), index, value):
                value += 1
        bench.step()
    assert entry.next_claim == 32
    for _ in range(300):
        index = rng.randrange(64)
        if bench.host_write(FRAME_A, index, value):
            value += 1
        bench.step()
    bench.run_until(bench.host_idle)
    assert bench.host_retries > 0

    # Reset
    bench.post(Opcode.INVALIDATE)
    bench.write(Reg.CTRL, 0)
    bench.post(Opcode.INVALIDATE)
    rce.assert_core_reset()
    assert not rce.lookup(line_address(FRAME_A, 0))
    bench.run_until(lambda: rce.handshake, limit=model.DRAIN_LIMIT + 10)
    assert bench.read(Reg.STATUS) & 0x2
    bench.post(Opcode.INVALIDATE, expect=ERROR)
    assert not rce.descriptor_fifo
    bench.run(CORE_RESET_MIN_CORE + 10)
    rce.release_core_reset()
    bench.run(8)
    assert not bench.read(Reg.STATUS) & 0x2

    record = bench.pop()
    assert record.flags == Flag.ABANDONED
    assert record.moved_mask == 0x0000_0000_FFFF_FFFF
    assert (record.swapped, record.not_swapped) == (2, 0)
    assert not rce.completion_fifo

    # Repair gives the current data of every line
    values = repair_frame(bench, record)
    for index in range(64):
        assert values[index] == line_words(bench.host_current[index]), index
    assert rce.lookup(line_address(FRAME_A, 40))
    bench.run(4)
    assert bench.answers[-1].answer == model.LookupAnswer(Kind.OLD, FRAME_A)


def test_core_reset_with_a_held_entry():
    # The held entry already has its LIST_ERROR record, so only the frame
    # still being copied gets an abandon record.
    bench = held_bench()
    rce = bench.rce
    held = bench.pop()
    bench.fill_frame(FRAME_C, 14)
    bench.put_chunk(0, [])
    bench.hold_write_responses = True
    bench.post_move(FRAME_C, FRAME_D)
    bench.run(150)
    assert rce.entries_in_use() == 2

    rce.assert_core_reset()
    bench.release_writes()
    bench.run(CORE_RESET_MIN_CORE + 10)
    rce.release_core_reset()
    records = [bench.pop() for _ in range(bench.record_count())]
    assert [(record.source, record.flags) for record in records] == [(FRAME_C, Flag.ABANDONED)]
    assert records[0].entry != held.entry
    assert rce.entries_in_use() == 0


def test_core_reset_drain_and_restart():
    bench = Bench(write_latency=300)
    rce = bench.rce
    bench.fill_frame(FRAME_A, 12)
    bench.put_chunk(0, [])
    bench.enable()
    bench.post_move(FRAME_A, FRAME_B)
    bench.run(120)
    open_writes = len(rce.writes_open)
    assert open_writes > 0
    rce.assert_core_reset()
    bench.run_until(lambda: rce.core_phase == Phase.RESET, limit=model.DRAIN_LIMIT + 10)
    drain = bench.event_cycles("drain")[0]
    assert bench.event_cycles("drain_end")[0] - drain < 400
    presented_after = [request for cycle, request in bench.reads if cycle > drain + 1]
    assert all(request.presented <= drain for request in presented_after)
    record = bench.rce.completion_fifo[0]
    assert record.flags == Flag.ABANDONED
    assert bin(record.moved_mask).count("1") >= open_writes

    with pytest.raises(ProtocolError):
        rce.release_core_reset()
    bench.run(CORE_RESET_MIN_CORE)
    rce.release_core_reset()
    bench.pop()

    # No descriptor is taken while the cache tags are cleared
    bench.fill_frame(FRAME_C, 13)
    bench.post_move(FRAME_C, FRAME_D)
    release = bench.event_cycles("core_release")[0]
    bench.wait_records(1)
    assert bench.taken(source=FRAME_C)[0] >= release + 256
    assert bench.pop().flags == Flag.NONE


# ============================================================================
# Fabric reset and both resets
# ============================================================================

def test_fabric_reset_keeps_the_completion_fifo():
    bench = Bench()
    rce = bench.rce
    for k in range(3):
        bench.fill_frame(0x100 + k, k)
    bench.fill_frame(FRAME_A, 20)
    bench.put_chunk(0, [])
    bench.enable(irq=True)
    for k in range(3):
        bench.post_move(0x100 + k, 0x200 + k)
    bench.wait_records(3)

    bench.hold_write_responses = True
    bench.post_move(FRAME_A, FRAME_B)
    bench.post_move(FRAME_B, FRAME_C)
    bench.run(200)
    assert len(rce.descriptor_fifo) == 1

    rce.assert_fabric_reset()
    assert rce.ahb_read(Reg.STATUS) is None
    assert rce.ahb_write(Reg.CPL_POP, 0) is None
    assert not rce.irq()
    bench.release_writes()
    bench.run_until(lambda: len(rce.completion_fifo) == 4)
    bench.run(40)
    rce.release_fabric_reset()

    assert bench.read(Reg.CTRL) == 0
    assert bench.read(Reg.DESC_DST_LO) == 0
    assert not rce.descriptor_fifo
    assert not rce.irq()
    assert bench.record_count() == 4
    sources = [bench.pop().source for _ in range(4)]
    assert sources == [0x100, 0x101, 0x102, FRAME_A]
    assert bench.rce.ahb_write(Reg.CPL_POP, 0) == ERROR

    bench.enable()
    bench.run(2000)
    assert not rce.completion_fifo
    assert FRAME_B not in [descriptor.source for descriptor in rce.descriptor_fifo]


def test_both_resets_empty_the_completion_fifo():
    bench = Bench()
    rce = bench.rce
    bench.fill_frame(FRAME_A, 21)
    bench.fill_frame(FRAME_C, 22)
    bench.put_chunk(0, [])
    bench.enable()
    bench.post_move(FRAME_A, FRAME_B)
    bench.wait_records(1)
    bench.hold_write_responses = True
    bench.post_move(FRAME_C, FRAME_D)
    bench.run(200)
    held = list(bench.held_writes)
    assert held

    # The drain has begun when the fabric reset arrives, and stops there
    rce.assert_core_reset()
    bench.run(2)
    rce.assert_fabric_reset()
    assert rce.core_phase == Phase.RESET
    bench.reset_partners()
    bench.run(CORE_RESET_MIN_CORE + 10)
    assert len(rce.completion_fifo) == 1
    assert not bench.event_cycles("handshake")
    with pytest.raises(ProtocolError):
        rce.write_response(held[0])

    with pytest.raises(ProtocolError):
        rce.release_fabric_reset()
    rce.release_core_reset()
    bench.run(10)
    with pytest.raises(ProtocolError):
        rce.release_fabric_reset()
    bench.run(30)
    rce.release_fabric_reset()
    assert bench.record_count() == 0


def test_both_resets_skip_the_drain():
    bench = Bench()
    rce = bench.rce
    bench.fill_frame(FRAME_A, 23)
    bench.fill_frame(FRAME_C, 24)
    bench.put_chunk(0, [])
    bench.enable()
    bench.hold_write_responses = True
    bench.post_move(FRAME_A, FRAME_B)
    bench.run(200)
    assert rce.outstanding() > 0

    # Fabric first, then the core: no drain, no records, no handshake
    rce.assert_fabric_reset()
    rce.assert_core_reset()
    assert rce.core_phase == Phase.RESET
    assert rce.outstanding() == 0
    assert not bench.event_cycles("drain")
    bench.reset_partners()
    bench.hold_write_responses = False
    bench.run(CORE_RESET_MIN_CORE + 10)
    rce.release_core_reset()
    bench.run(40)
    rce.release_fabric_reset()
    assert bench.record_count() == 0
    assert not bench.event_cycles("handshake")

    # The block runs again from the reset
    bench.put_chunk(0, [])
    bench.enable()
    bench.post_move(FRAME_C, FRAME_D)
    bench.wait_records(1)
    assert bench.pop().flags == Flag.NONE
    assert rce.stray_responses == 0


# ============================================================================
# Completion interrupt
# ============================================================================

def irq_fields(bench, threshold, holdoff, irq_enable=True):
    bench.write(Reg.IRQ_HOLDOFF, holdoff)
    bench.write(Reg.CTRL, 0x1 | (0x2 if irq_enable else 0) | (threshold << 8))


def post_records(bench, count, first=0x1000):
    for k in range(count):
        while len(bench.rce.descriptor_fifo) >= DESC_FIFO_DEPTH:
            bench.step()
        bench.post_move(first + k, first + k)


def run_fabric(bench, cycles):
    end = bench.rce.fabric_cycle + cycles
    bench.run_until(lambda: bench.rce.fabric_cycle >= end)


def test_irq_holdoff_register_and_threshold_field():
    bench = Bench(tracker_depth=6)
    rce = bench.rce
    assert bench.read(Reg.ID) == 0x5243_02_06
    assert bench.read(Reg.IRQ_HOLDOFF) == 0
    bench.write(Reg.IRQ_HOLDOFF, 0xFFFFFFFF)
    assert bench.read(Reg.IRQ_HOLDOFF) == 0xFFF
    bench.write(Reg.IRQ_HOLDOFF, 0xA5C3_5A3C)
    assert bench.read(Reg.IRQ_HOLDOFF) == 0xA3C
    assert rce.ahb_read(Reg.IRQ_HOLDOFF, size=1) == (ERROR, 0)
    assert rce.ahb_write(Reg.IRQ_HOLDOFF, 0x5, size=0) == ERROR
    assert rce.ahb_write(Reg.IRQ_HOLDOFF + 2, 0x5) == ERROR
    assert bench.read(Reg.IRQ_HOLDOFF) == 0xA3C

    bench.write(Reg.CTRL, 0xFFFF_F5FE)
    assert bench.read(Reg.CTRL) == 0x1502
    assert rce.irq_threshold() == 0x15
    assert rce.irq_holdoff() == 0xA3C


def test_zero_fields_give_the_release_1_1_irq():
    for threshold, holdoff in ((0, 0), (0, 500), (1, 500), (31, 0)):
        bench = Bench()
        irq_fields(bench, threshold, holdoff)
        post_records(bench, 1)
        bench.wait_records(1)
        assert bench.rce.irq(), (threshold, holdoff)
        bench.write(Reg.CTRL, 0x1 | (threshold << 8))
        assert not bench.rce.irq()
        bench.write(Reg.CTRL, 0x3 | (threshold << 8))
        bench.pop()
        assert not bench.rce.irq()


def test_threshold_counts_records():
    bench = Bench()
    rce = bench.rce
    irq_fields(bench, 3, WAIT_LIMIT)
    post_records(bench, 2)
    bench.wait_records(2)
    run_fabric(bench, 50)
    assert not rce.irq()
    post_records(bench, 1, first=0x2000)
    bench.wait_records(3)
    assert rce.irq()
    bench.pop()
    assert not rce.irq()

    # Threshold 16: only a full completion FIFO reaches it
    irq_fields(bench, 16, WAIT_LIMIT)
    post_records(bench, 14, first=0x3000)
    bench.wait_records(16)
    assert bench.record_count() == CPL_FIFO_DEPTH
    assert rce.irq()
    bench.pop()
    assert not rce.irq()


def test_holdoff_counts_fabric_cycles_from_the_record():
    bench = Bench()
    rce = bench.rce
    irq_fields(bench, 31, 40)
    post_records(bench, 1)
    bench.wait_records(1)
    start = rce.fabric_cycle
    assert rce.wait_count == 0
    bench.run_until(rce.irq)
    assert rce.fabric_cycle - start == 40
    assert rce.wait_count == 40

    # Hold-off 1: one fabric cycle after the record
    bench.pop()
    irq_fields(bench, 31, 1)
    post_records(bench, 1, first=0x2000)
    bench.wait_records(1)
    assert not rce.irq()
    start = rce.fabric_cycle
    bench.run_until(rce.irq)
    assert rce.fabric_cycle - start == 1


def test_pop_starts_the_wait_again():
    bench = Bench()
    rce = bench.rce
    irq_fields(bench, 31, 100)
    post_records(bench, 3)
    bench.wait_records(3)
    run_fabric(bench, 60)
    bench.pop()
    assert rce.wait_count == 0
    pop_cycle = rce.fabric_cycle
    run_fabric(bench, 60)
    assert not rce.irq()
    bench.run_until(rce.irq)
    assert rce.fabric_cycle - pop_cycle == 100

    # A record arriving while irq is high leaves it high
    post_records(bench, 1, first=0x2000)
    bench.wait_records(3)
    assert rce.irq()


def test_wait_count_holds_at_4095():
    bench = Bench()
    rce = bench.rce
    irq_fields(bench, 31, WAIT_LIMIT)
    post_records(bench, 1)
    bench.wait_records(1)
    start = rce.fabric_cycle
    while rce.fabric_cycle - start < WAIT_LIMIT - 1:
        rce.tick()
    assert not rce.irq()
    while rce.fabric_cycle - start < WAIT_LIMIT + 200:
        rce.tick()
    assert rce.wait_count == WAIT_LIMIT
    assert rce.irq()


def test_threshold_above_sixteen_waits_for_the_holdoff():
    bench = Bench()
    rce = bench.rce
    irq_fields(bench, 31, WAIT_LIMIT)
    post_records(bench, CPL_FIFO_DEPTH)
    bench.wait_records(CPL_FIFO_DEPTH)
    for threshold in range(17, 32):
        irq_fields(bench, threshold, WAIT_LIMIT)
        assert not rce.irq()
    irq_fields(bench, 17, rce.wait_count + 30)
    run_fabric(bench, 29)
    assert not rce.irq()
    run_fabric(bench, 1)
    assert rce.irq()


def test_fabric_reset_clears_the_coalescing_fields():
    bench = Bench()
    rce = bench.rce
    irq_fields(bench, 31, 2000)
    post_records(bench, 2)
    bench.wait_records(2)
    run_fabric(bench, 300)
    assert rce.wait_count >= 300

    rce.assert_fabric_reset()
    assert not rce.irq()
    run_fabric(bench, 10)
    assert rce.wait_count == 0
    rce.release_fabric_reset()
    release = rce.fabric_cycle
    assert bench.read(Reg.IRQ_HOLDOFF) == 0
    assert bench.read(Reg.CTRL) == 0
    assert bench.record_count() == 2
    irq_fields(bench, 31, 50)
    assert not rce.irq()
    bench.run_until(rce.irq)
    assert rce.fabric_cycle - release == 50


def test_core_reset_keeps_the_fields_and_its_records_count():
    bench = Bench()
    rce = bench.rce
    bench.fill_frame(FRAME_A, 30)
    bench.put_chunk(0, [])
    bench.hold_write_responses = True
    irq_fields(bench, 2, WAIT_LIMIT)
    bench.post_move(FRAME_A, FRAME_B)
    bench.post_move(FRAME_C, FRAME_C)
    bench.wait_records(1)
    run_fabric(bench, 100)
    assert rce.entries_in_use() == 1
    assert not rce.irq()

    rce.assert_core_reset()
    bench.release_writes()
    bench.wait_records(2, limit=model.DRAIN_LIMIT + 10)
    assert rce.irq()
    bench.run(CORE_RESET_MIN_CORE + 10)
    rce.release_core_reset()
    assert bench.read(Reg.CTRL) == 0x0203
    assert bench.read(Reg.IRQ_HOLDOFF) == WAIT_LIMIT
    assert [bench.pop().flags for _ in range(2)] == [Flag.SAME_FRAME, Flag.ABANDONED]
    assert not rce.irq()
