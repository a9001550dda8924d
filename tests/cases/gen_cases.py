#!/usr/bin/env python3
"""Directed cases for the Lynden-TAE testbench"""

import random
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[1] / "tb" / "model"))

import tae_model as tm  # noqa: E402

KIND_COMMAND = 0x01
KIND_EVENT = 0x02
KIND_EXPECT = 0x03
KIND_STAGE_END = 0x04
KIND_MEMORY = 0x05
KIND_RING_WRITE = 0x06
KIND_RING_READ = 0x07
KIND_IDLE = 0x08
KIND_END = 0xFF

FLAG_CHECK_OLD = 0x01

# STATUS fields that the model predicts: entries in use, scoreboard in use, initializing
STATUS_MASK = 0x013F_03FF

EDGE_VALUES = [
    0,
    1,
    0x7FFF_FFFF_FFFF_FFFF,
    0x8000_0000_0000_0000,
    0xFFFF_FFFF_FFFF_FFFF,
    0x0123_4567_89AB_CDEF,
]


def record(kind, payload=0, argument=0, flags=0, delay=0):
    word = payload & ((1 << 256) - 1)
    word |= (argument & 0xFFFF_FFFF) << 256
    word |= (flags & 0xFF) << 288
    word |= (delay & 0xFFFF) << 296
    word |= (kind & 0xFF) << 312
    return f"{word:080x}"


class WordAllocator:
    """Hands out word addresses with at most two words in any cache set."""

    def __init__(self, first_set, last_set, region):
        self.slots = [(bank, set_index, way)
                      for way in range(tm.WAYS)
                      for set_index in range(first_set, last_set + 1)
                      for bank in range(tm.BANKS)]
        self.region = region
        self.used = 0

    def take(self):
        bank, set_index, way = self.slots[self.used]
        self.used += 1
        return tm.make_address(bank, set_index, self.region * 8 + way)


class CaseWriter:
    """Drives the model and records stimulus with the expected responses per stage."""

    def __init__(self, name, first_tag=1):
        self.name = name
        self.model = tm.TaeModel()
        self.lines = []
        self.pending = []
        self.expects = []
        self.stage = 1
        self.tag = first_tag
        self.cached_at_stage_start = set()
        self.stage_touches = {}
        self.misses_ambiguous = False

    def next_tag(self):
        tag = self.tag
        self.tag += 1
        return tag

    def _expect(self, responses):
        for response in responses:
            payload = response.encode() | (response.stream << 96)
            flags = FLAG_CHECK_OLD if response.old_known else 0
            self.expects.append(record(KIND_EXPECT, payload, self.stage, flags))

    def _note_touch(self, command):
        # Two atomics to one cold word in a stage may count as one miss or two.
        if command.opcode >= 10 or command.address & 0x7:
            return
        if command.address in self.cached_at_stage_start:
            return
        touches = self.stage_touches.get(command.address, 0) + 1
        self.stage_touches[command.address] = touches
        if touches > 1:
            self.misses_ambiguous = True

    def memory(self, address, value):
        self.model.preload(address, value)
        self.pending.append(record(KIND_MEMORY, address | ((value & tm.MASK64) << 64)))

    def command(self, command, delay=0):
        command.tag = self.next_tag()
        self._note_touch(command)
        self.pending.append(record(KIND_COMMAND, command.encode(), delay=delay))
        self._expect(self.model.command(command))
        return command.tag

    def execute(self, opcode, address, operand, compare=0, **fields):
        return self.command(tm.Command(opcode, address, operand, compare, **fields))

    def post(self, counter, threshold, opcode, address, operand, compare=0, delay=0, **fields):
        command = tm.Command(opcode, address, operand, compare, post=True,
                             trigger_counter=counter, threshold=threshold & tm.MASK32, **fields)
        return self.command(command, delay)

    def event(self, counter, increment, delay=0):
        self.pending.append(record(KIND_EVENT, tm.encode_event(counter, increment), delay=delay))
        self._expect(self.model.event(counter, increment))

    def advance(self, counter, amount):
        while amount > 0:
            step = min(amount, 0xFF_FFFF)
            self.event(counter, step)
            amount -= step

    def ring_write(self, register, value):
        self.pending.append(record(KIND_RING_WRITE, value, register))
        self._expect(self.model.ring_write(register, value))

    def ring_read(self, register, mask=tm.MASK32):
        expected = self.model.ring_read(register) & mask
        self.pending.append(record(KIND_RING_READ, expected | (mask << 32), register))

    def idle(self, cycles):
        self.pending.append(record(KIND_IDLE, 0, cycles))

    def end_stage(self):
        # Expectations go first so that no response can beat its record.
        self.lines += self.expects + self.pending
        self.lines.append(record(KIND_STAGE_END, 0, self.stage))
        self.expects = []
        self.pending = []
        self.stage += 1
        self.cached_at_stage_start = {address
                                      for ways in self.model.cache.resident.values()
                                      for address in ways}
        self.stage_touches = {}

    def probe(self, counter, address):
        """Show that a counter with an empty list holds exactly the model's count."""
        count = self.model.counters[counter]
        self.post(counter, count, tm.FETCH_ADD, address, 1)
        self.post(counter, count + 1, tm.FETCH_ADD, address, 2)
        self.end_stage()
        self.event(counter, 1)
        self.end_stage()

    def read_counts(self):
        self.idle(600)
        self.ring_read(tm.REG_EXECUTED)
        self.ring_read(tm.REG_ERRORS)
        if self.model.misses_exact() and not self.misses_ambiguous:
            self.ring_read(tm.REG_MISSES)
        self.ring_read(tm.REG_STATUS, STATUS_MASK)
        self.end_stage()

    def write(self, path):
        if self.expects or self.pending:
            self.end_stage()
        header = f"// Generated by tests/cases/gen_cases.py from tb/model/tae_model.py ({self.name}); do not edit"
        lines = [header] + self.lines + [record(KIND_END)]
        path.write_text("\n".join(lines) + "\n")
        print(f"wrote {path.name}: {len(self.lines)} records, {self.stage - 1} stages")


def random_operand(rng, opcode, old):
    choice = rng.random()
    if opcode == tm.COMPARE_SWAP and choice < 0.5:
        return old
    if choice < 0.3:
        return rng.choice(EDGE_VALUES)
    return rng.getrandbits(64)


def build_alu(writer, words, rng):
    # Apply every operation to edge values, one word per case
    cases = []
    for opcode in range(10):
        for old in EDGE_VALUES[:5]:
            for operand in EDGE_VALUES[:5]:
                compare = old if (operand + old) % 2 == 0 else old ^ 1
                cases.append((opcode, old, operand, compare))
    for _ in range(60):
        opcode = rng.randrange(10)
        old = rng.getrandbits(64)
        operand = rng.getrandbits(64)
        compare = old if rng.random() < 0.5 else rng.getrandbits(64)
        cases.append((opcode, old, operand, compare))
    case_words = []
    for opcode, old, operand, compare in cases:
        address = words.take()
        case_words.append(address)
        writer.memory(address, old)
        if opcode != tm.COMPARE_SWAP and rng.random() < 0.5:
            compare = rng.getrandbits(64)
        writer.command(tm.Command(opcode, address, operand, compare, reserved=rng.getrandbits(10)))

    # Touch the chain words once so that later misses stay countable
    chain_words = [words.take() for _ in range(8)]
    for address in chain_words:
        writer.execute(tm.FETCH_ADD, address, rng.getrandbits(64))
    writer.end_stage()

    # Read every case word back
    for address in case_words:
        writer.execute(tm.FETCH_ADD, address, 0)
    writer.end_stage()

    # Run dependent chains, one word back to back and four round robin
    for _ in range(48):
        opcode = rng.randrange(10)
        old = writer.model.word(chain_words[0])
        writer.execute(opcode, chain_words[0], random_operand(rng, opcode, old), old)
    writer.end_stage()
    for step in range(160):
        address = chain_words[1 + step % 4]
        opcode = rng.randrange(10)
        old = writer.model.word(address)
        compare = old if rng.random() < 0.5 else rng.getrandbits(64)
        writer.execute(opcode, address, random_operand(rng, opcode, old), compare)
    writer.end_stage()

    # Release chains of one list to one word, one of them feeding another list
    for _ in range(16):
        writer.post(10, 1, rng.randrange(10), chain_words[5], rng.getrandbits(64), rng.getrandbits(64))
    for index in range(6):
        writer.post(11, 1, tm.FETCH_ADD, chain_words[6], index + 1,
                    completion_enable=True, completion_counter=13)
    for index in range(6):
        writer.post(13, 6, tm.XOR, chain_words[7], 1 << index)
    writer.end_stage()
    writer.event(10, 1)
    writer.event(11, 1)
    writer.end_stage()

    # Finish with fetch-adds of zero across the chain words
    for address in chain_words:
        writer.execute(tm.FETCH_ADD, address, 0)
    writer.end_stage()
    writer.read_counts()


def build_errors(writer, words, rng):
    # Reject reserved opcodes and misaligned addresses, incoming and posted
    data_words = [words.take() for _ in range(8)]
    for opcode in range(10, 16):
        writer.execute(opcode, data_words[0], rng.getrandbits(64),
                       completion_enable=True, completion_counter=30)
        writer.execute(tm.FETCH_ADD, data_words[1], opcode)
        writer.post(31, 0, opcode, data_words[2], 1)
    for offset in range(1, 8):
        writer.execute(offset % 10, data_words[3] + offset, rng.getrandbits(64),
                       completion_enable=True, completion_counter=30)
        writer.post(31, 0, tm.FETCH_ADD, data_words[4] + offset, 1,
                    completion_enable=True, completion_counter=30)
        writer.execute(tm.FETCH_ADD, data_words[1], offset)
    writer.end_stage()

    # Show that no error touched a counter or a list
    probe_word = words.take()
    writer.probe(30, probe_word)
    writer.probe(31, probe_word)
    writer.execute(tm.FETCH_ADD, data_words[3], 0)
    writer.execute(tm.FETCH_ADD, data_words[4], 0)
    writer.end_stage()

    # Fill the table on counter 3
    full_words = [words.take() for _ in range(tm.TABLE_ENTRIES)]
    for address in full_words:
        writer.post(3, 1, tm.FETCH_ADD, address, rng.getrandbits(64))
    writer.end_stage()
    writer.idle(400)
    writer.ring_read(tm.REG_STATUS, STATUS_MASK)
    writer.end_stage()

    # Post to the full table, then the atomic whose completion releases it
    writer.post(3, 1, tm.FETCH_ADD, data_words[5], 1)
    writer.post(8, 0, tm.FETCH_ADD, data_words[5], 2)
    writer.post(3, 1, 12, data_words[5], 3)
    writer.post(3, 1, tm.FETCH_ADD, data_words[5] + 4, 4)
    writer.execute(tm.FETCH_ADD, data_words[6], 5, completion_enable=True, completion_counter=3)
    writer.end_stage()

    # Post again once the list has drained
    writer.post(3, 1, tm.SWAP, data_words[5], 0x5A5A)
    writer.post(3, 2, tm.FETCH_ADD, data_words[5], 1)
    writer.end_stage()
    writer.event(3, 1)
    writer.end_stage()

    # Fill the table over four lists and release the one that overflowed
    for index in range(tm.TABLE_ENTRIES):
        writer.post(40 + index % 4, 1, tm.FETCH_ADD, full_words[index], index)
    writer.post(41, 1, tm.FETCH_ADD, data_words[7], 1)
    writer.execute(tm.FETCH_ADD, data_words[6], 1, completion_enable=True, completion_counter=41)
    writer.end_stage()
    writer.post(41, 1, tm.FETCH_ADD, data_words[7], 2)
    for counter in (40, 42, 43):
        writer.event(counter, 1)
    writer.end_stage()
    writer.read_counts()


def build_counters(writer, words, rng):
    # Bring counters close to the wrap and to the middle of the range
    writer.advance(20, 0xFFFF_FF00)
    writer.advance(21, 0x7FFF_FF00)
    writer.advance(22, 0xFFFF_FF00)
    writer.advance(23, 0xFFFF_FF00)
    writer.end_stage()

    # Post on both sides of the wrap and of the half range
    wrap_words = [words.take() for _ in range(8)]
    writer.post(20, 0xFFFF_FFF0, tm.FETCH_ADD, wrap_words[0], 1)
    writer.post(20, 0x0000_0010, tm.FETCH_ADD, wrap_words[1], 2)
    writer.post(21, 0x8000_0010, tm.FETCH_ADD, wrap_words[2], 3)
    writer.post(22, 0xFFFF_FEFF, tm.FETCH_ADD, wrap_words[3], 4)
    writer.post(22, 0x7FFF_FF01, tm.FETCH_ADD, wrap_words[4], 5)
    writer.post(23, 0x7FFF_FEFF, tm.FETCH_ADD, wrap_words[5], 6)
    writer.end_stage()
    for increment in (0xE0, 0x10, 0x10, 0x0F, 0x01):
        writer.event(20, increment)
        writer.event(21, increment)
        writer.end_stage()
    writer.advance(21, 0x100)
    writer.end_stage()
    writer.advance(23, 0x7FFF_FFFE)
    writer.end_stage()
    writer.event(23, 1)
    writer.end_stage()

    # Race a release that empties a one-entry list against a post to it
    offsets = list(range(-10, 11))
    race_counters = []
    race_words = [words.take() for _ in range(2 * len(offsets))]
    for index, offset in enumerate(offsets):
        for variant in range(2):
            counter = 100 + 2 * index + variant
            race_counters.append((counter, offset, variant))
            writer.post(counter, 1, tm.FETCH_ADD, race_words[2 * index + variant], 1)
    writer.end_stage()
    for slot, (counter, offset, variant) in enumerate(race_counters):
        start = 40 + 40 * slot
        address = race_words[counter - 100]
        post_args = (counter, 1 + variant, tm.FETCH_ADD, address, 0x100)
        if offset < 0:
            writer.post(*post_args, delay=start + offset)
            writer.event(counter, 1, delay=start)
        else:
            writer.event(counter, 1, delay=start)
            writer.post(*post_args, delay=start + offset)
    writer.end_stage()
    for counter, offset, variant in race_counters:
        if variant:
            writer.event(counter, 1)
    writer.end_stage()

    # Keep completions hitting counters whose lists wait on them
    list_words = [words.take() for _ in range(20)]
    for counter in range(50, 54):
        for step in range(4):
            writer.post(counter, 3 * (step + 1), tm.FETCH_ADD, list_words[4 * (counter - 50) + step], 1,
                        completion_enable=True, completion_counter=50 + (counter + step) % 4)
    writer.end_stage()
    for step in range(48):
        writer.execute(tm.FETCH_ADD, list_words[16 + step % 4], step,
                       completion_enable=True, completion_counter=50 + step % 4)
        if step % 3 == 0:
            writer.event(50 + (step // 3) % 4, 1)
        if step % 12 == 11:
            writer.end_stage()
    writer.end_stage()
    probe_word = words.take()
    for counter in range(50, 54):
        writer.probe(counter, probe_word)

    # Turn releases and completions off and on
    writer.ring_write(tm.REG_CONTROL, 0x0)
    writer.end_stage()
    control_words = [words.take() for _ in range(4)]
    for index in range(4):
        writer.post(60, 0, tm.FETCH_ADD, control_words[index], 1,
                    completion_enable=True, completion_counter=62)
        writer.execute(tm.FETCH_ADD, control_words[index], 1,
                       completion_enable=True, completion_counter=61)
    writer.end_stage()
    writer.idle(300)
    writer.ring_read(tm.REG_STATUS, STATUS_MASK)
    writer.ring_read(tm.REG_CONTROL)
    writer.end_stage()
    writer.ring_write(tm.REG_CONTROL, 0x1)
    writer.end_stage()
    writer.ring_write(tm.REG_CONTROL, 0x3)
    writer.end_stage()
    writer.probe(61, probe_word)
    writer.probe(62, probe_word)

    # Merge back-to-back events and completions on one counter
    merge_words = [words.take() for _ in range(2)]
    for step in range(64):
        writer.event(70, 1)
        writer.execute(tm.FETCH_ADD, merge_words[step % 2], 1,
                       completion_enable=True, completion_counter=70)
    writer.event(70, 0)
    writer.event(71, 0xFF_FFFF)
    writer.event(71, 0xFF_FFFF)
    writer.end_stage()
    writer.probe(70, probe_word)
    writer.probe(71, probe_word)

    # Release equal thresholds on one list in list order
    same_word = words.take()
    for step in range(8):
        opcode = rng.randrange(10)
        writer.post(72, 5, opcode, same_word, rng.getrandbits(64), rng.getrandbits(64))
    writer.end_stage()
    writer.event(72, 5)
    writer.end_stage()
    writer.read_counts()


def main():
    rng = random.Random(0x7AE)
    builds = [
        ("alu", build_alu, WordAllocator(0, 99, 1)),
        ("errors", build_errors, WordAllocator(100, 199, 2)),
        ("counters", build_counters, WordAllocator(0, 255, 3)),
    ]
    for name, build, words in builds:
        writer = CaseWriter(name)
        build(writer, words, rng)
        writer.write(HERE / f"{name}.hex")


if __name__ == "__main__":
    main()
