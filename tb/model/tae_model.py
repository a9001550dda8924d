"""Lynden-TAE reference model"""

from collections import deque
from dataclasses import dataclass, field

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1
HALF32 = 1 << 31

FETCH_ADD = 0
AND = 1
OR = 2
XOR = 3
SIGNED_MIN = 4
SIGNED_MAX = 5
UNSIGNED_MIN = 6
UNSIGNED_MAX = 7
SWAP = 8
COMPARE_SWAP = 9

STATUS_OK = 0
STATUS_RESERVED_OPCODE = 1
STATUS_MISALIGNED = 2
STATUS_TABLE_FULL = 3

TABLE_ENTRIES = 512
COUNTERS = 256
BANKS = 4
SETS = 256
WAYS = 2

REG_ID = 0
REG_CONTROL = 1
REG_SCRATCH = 2
REG_STATUS = 3
REG_EXECUTED = 4
REG_MISSES = 5
REG_ERRORS = 6
ID_VALUE = 0x7AE0_0100
CONTROL_RESET = 0x3


def to_signed(value):
    return value - (1 << 64) if value >> 63 else value


def alu(opcode, old, operand, compare):
    """New value of the word for a valid opcode."""
    if opcode == FETCH_ADD:
        return (old + operand) & MASK64
    if opcode == AND:
        return old & operand
    if opcode == OR:
        return old | operand
    if opcode == XOR:
        return old ^ operand
    if opcode == SIGNED_MIN:
        return old if to_signed(old) <= to_signed(operand) else operand
    if opcode == SIGNED_MAX:
        return old if to_signed(old) >= to_signed(operand) else operand
    if opcode == UNSIGNED_MIN:
        return min(old, operand)
    if opcode == UNSIGNED_MAX:
        return max(old, operand)
    if opcode == SWAP:
        return operand
    if opcode == COMPARE_SWAP:
        return operand if old == compare else old
    raise ValueError(f"reserved opcode {opcode}")


def is_due(count, threshold):
    return ((count - threshold) & MASK32) < HALF32


def initial_word(address):
    """Host memory contents before any write; the bench's host uses the same rule."""
    return ((address >> 3) * 0x9E37_79B9_7F4A_7C15 + 0x0123_4567_89AB_CDEF) & MASK64


def bank_of(address):
    return (address >> 3) & 0x3


def set_of(address):
    return (address >> 5) & 0xFF


def make_address(bank, set_index, tag):
    return (tag << 13) | (set_index << 5) | (bank << 3)


@dataclass
class Command:
    opcode: int
    address: int
    operand: int = 0
    compare: int = 0
    tag: int = 0
    post: bool = False
    trigger_counter: int = 0
    threshold: int = 0
    completion_enable: bool = False
    completion_counter: int = 0
    reserved: int = 0

    def encode(self):
        word = self.opcode & 0xF
        word |= (self.address & ((1 << 48) - 1)) << 4
        word |= (self.operand & MASK64) << 52
        word |= (self.compare & MASK64) << 116
        word |= (self.tag & 0xFFFF) << 180
        word |= int(self.post) << 196
        word |= (self.trigger_counter & 0xFF) << 197
        word |= (self.threshold & MASK32) << 205
        word |= int(self.completion_enable) << 237
        word |= (self.completion_counter & 0xFF) << 238
        word |= (self.reserved & 0x3FF) << 246
        return word

    @classmethod
    def decode(cls, word):
        return cls(
            opcode=word & 0xF,
            address=(word >> 4) & ((1 << 48) - 1),
            operand=(word >> 52) & MASK64,
            compare=(word >> 116) & MASK64,
            tag=(word >> 180) & 0xFFFF,
            post=bool((word >> 196) & 1),
            trigger_counter=(word >> 197) & 0xFF,
            threshold=(word >> 205) & MASK32,
            completion_enable=bool((word >> 237) & 1),
            completion_counter=(word >> 238) & 0xFF,
            reserved=(word >> 246) & 0x3FF,
        )


@dataclass
class Response:
    stream: int
    tag: int
    opcode: int
    status: int
    source: int
    old_value: int
    old_known: bool = True

    def encode(self):
        word = self.old_value & MASK64
        word |= (self.tag & 0xFFFF) << 64
        word |= (self.opcode & 0xF) << 80
        word |= (self.status & 0x7) << 84
        word |= (self.source & 0x1) << 87
        return word


def encode_event(counter, increment):
    return ((counter & 0xFF) << 24) | (increment & 0xFF_FFFF)


@dataclass
class CacheModel:
    """Residency of words for hit and miss accounting.

    The victim of a miss in a full set is not fixed, so once any set has
    needed an eviction the miss count is marked inexact."""

    resident: dict = field(default_factory=dict)
    misses: int = 0
    exact: bool = True

    def access(self, address):
        key = (bank_of(address), set_of(address))
        ways = self.resident.setdefault(key, [])
        if address in ways:
            return True
        self.misses += 1
        if len(ways) == WAYS:
            self.exact = False
            ways.pop(0)
        ways.append(address)
        return False

    def clear(self):
        self.resident.clear()


@dataclass
class TriggerEntry:
    command: Command
    sequence: int


class TaeModel:
    """Transaction-level model: every call runs the block to quiescence."""

    def __init__(self):
        self.host = {}
        self.words = {}
        self.uncertain = set()
        self.cache = CacheModel()
        self.counters = [0] * COUNTERS
        self.lists = [deque() for _ in range(COUNTERS)]
        self.table_used = 0
        self.control = CONTROL_RESET
        self.scratch = 0
        self.executed = 0
        self.errors = 0
        self.generation = 0
        self.sequence = 0
        self.in_core_reset = False

    # Word state

    def word(self, address):
        if address not in self.words:
            self.words[address] = self.host.get(address, initial_word(address))
        return self.words[address]

    def preload(self, address, value):
        self.host[address] = value & MASK64
        self.words[address] = value & MASK64

    # Atomic execution

    def _execute(self, command, stream, source):
        responses = []
        self.cache.access(command.address)
        old = self.word(command.address)
        known = command.address not in self.uncertain
        self.words[command.address] = alu(command.opcode, old, command.operand, command.compare)
        self.executed = (self.executed + 1) & MASK32
        if command.completion_enable and self.control & 0x2:
            counter = command.completion_counter
            self.counters[counter] = (self.counters[counter] + 1) & MASK32
        responses.append(Response(stream, command.tag, command.opcode, STATUS_OK, source, old, known))
        return responses

    def _error(self, command, status):
        self.errors = (self.errors + 1) & MASK32
        return [Response(0, command.tag, command.opcode, status, 0, 0)]

    def _release_due(self):
        responses = []
        if not self.control & 0x1:
            return responses
        progress = True
        while progress:
            progress = False
            for counter in range(COUNTERS):
                entries = self.lists[counter]
                while entries and is_due(self.counters[counter], entries[0].command.threshold):
                    entry = entries.popleft()
                    self.table_used -= 1
                    responses += self._execute(entry.command, 1, 1)
                    progress = True
        return responses

    # Ports

    def command(self, command):
        """Accept one command; return every response it causes."""
        if command.opcode >= 10:
            return self._error(command, STATUS_RESERVED_OPCODE)
        if command.address & 0x7:
            return self._error(command, STATUS_MISALIGNED)
        if not command.post:
            responses = self._execute(command, 0, 0)
            return responses + self._release_due()
        if self.table_used == TABLE_ENTRIES:
            return self._error(command, STATUS_TABLE_FULL)
        self.table_used += 1
        self.sequence += 1
        self.lists[command.trigger_counter].append(TriggerEntry(command, self.sequence))
        return self._release_due()

    def event(self, counter, increment):
        self.counters[counter] = (self.counters[counter] + (increment & 0xFF_FFFF)) & MASK32
        return self._release_due()

    # Register ring

    def status(self):
        value = self.table_used & 0x3FF
        value |= int(self.in_core_reset) << 24
        value |= self.generation << 25
        return value

    def ring_read(self, register):
        if register == REG_ID:
            return ID_VALUE
        if register == REG_CONTROL:
            return self.control
        if register == REG_SCRATCH:
            return self.scratch
        if register == REG_STATUS:
            return self.status()
        if register == REG_EXECUTED:
            return self.executed
        if register == REG_MISSES:
            return self.cache.misses & MASK32
        if register == REG_ERRORS:
            return self.errors
        return 0

    def ring_write(self, register, value):
        """Apply a write; return the responses of releases that it enables."""
        if register == REG_CONTROL:
            self.control = value & 0x3
            return self._release_due()
        if register == REG_SCRATCH:
            self.scratch = value & MASK32
        return []

    def misses_exact(self):
        return self.cache.exact

    # Resets

    def core_reset(self):
        """Clear the core; cached words fall back to what the host holds."""
        for address in list(self.words):
            if not self.cache.exact:
                self.uncertain.add(address)
            self.words[address] = self.host.get(address, initial_word(address))
        self.cache.clear()
        self.cache.misses = 0
        self.counters = [0] * COUNTERS
        self.lists = [deque() for _ in range(COUNTERS)]
        self.table_used = 0
        self.executed = 0
        self.errors = 0
        self.generation ^= 1
        return self._release_due()

    def ring_reset(self):
        self.control = CONTROL_RESET
        self.scratch = 0
        return self._release_due()
