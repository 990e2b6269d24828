#!/usr/bin/env python3
# =============================================================================
# titania_model.py
# Reference model of the Titania-ACL verdict stream
# =============================================================================

"""Expected verdict stream of titania_acl for a stream of accepted descriptors.

The hit bit and the cache and merge counters depend on timing. The model
reports the hit bit as unknown and gives every counter as a range that is
exact wherever the stream alone decides it.
"""

from __future__ import annotations

import argparse
import sys
from dataclasses import dataclass, field

# -----------------------------------------------------------------------------
# Sizes and codes
# -----------------------------------------------------------------------------

TUPLE_SLOTS = 16
PARTITIONS = 8
KEY_BITS = 114
TAG_BITS = 14
BUCKETS = 256
BUCKET_ENTRIES = 4
COUNTERS = 8 + TUPLE_SLOTS
COUNTER_MODULUS = 1 << 32

KEY_MASK = (1 << KEY_BITS) - 1
TAG_MASK = (1 << TAG_BITS) - 1

DESC_LAST = 129
DESC_TYPE = 128
DESC_TAG_LO = 114

OP_INSERT = 1
OP_DELETE = 2
OP_TUPLE = 3
OP_COUNTER = 4
OP_BEATS = {OP_INSERT: 2, OP_DELETE: 2, OP_TUPLE: 1, OP_COUNTER: 1}

STATUS_DONE = 0
STATUS_UNKNOWN_OP = 1
STATUS_LENGTH = 2
STATUS_INTERRUPTED = 3
STATUS_BAD_SLOT = 4
STATUS_DISABLED = 5
STATUS_PRIORITY = 6
STATUS_FULL = 7
STATUS_DUPLICATE = 8
STATUS_NOT_FOUND = 9
STATUS_IN_USE = 10
STATUS_PREFIX = 11
STATUS_BAD_COUNTER = 12

KIND_VERDICT = 0
KIND_ACK = 1
KIND_COUNTER = 2

COUNTER_LOOKUPS = 0
COUNTER_HITS = 1
COUNTER_MISSES = 2
COUNTER_FILLS = 3
COUNTER_PROBES = 4
COUNTER_EARLY_EXITS = 5
COUNTER_UNMATCHED = 6
COUNTER_RESERVED = 7
COUNTER_SLOT_BASE = 8

HIT_BIT = 1 << 14


# -----------------------------------------------------------------------------
# Hash functions and key masks
# -----------------------------------------------------------------------------

def rotate_left(value: int, amount: int) -> int:
    value &= 0xFFFF
    amount %= 16
    return ((value << amount) | (value >> (16 - amount))) & 0xFFFF


def key_chunk(key: int, index: int) -> int:
    return (key >> (16 * index)) & 0xFFFF


def flow_hash(key: int) -> int:
    folded = key_chunk(key, 0)
    for index in range(1, 8):
        folded ^= rotate_left(key_chunk(key, index), index)
    return folded


def partition_of(key: int) -> int:
    folded = flow_hash(key)
    partition = folded >> 15
    for low in range(0, 15, 3):
        partition ^= (folded >> low) & 0x7
    return partition


def cache_set_of(key: int) -> int:
    return (flow_hash(key) >> 3) & 0xFF


def bucket_of(masked_key: int, slot: int) -> int:
    folded = 0
    for index in range(8):
        folded ^= rotate_left(key_chunk(masked_key, index), 2 * index + 1)
    return (folded & 0xFF) ^ (folded >> 8) ^ ((slot & 0x1F) << 3)


def prefix_mask(length: int) -> int:
    if length <= 0:
        return 0
    length = min(length, 32)
    return (0xFFFFFFFF << (32 - length)) & 0xFFFFFFFF


# -----------------------------------------------------------------------------
# Descriptor builders
# -----------------------------------------------------------------------------

def make_key(source_ip: int = 0, destination_ip: int = 0, source_port: int = 0,
             destination_port: int = 0, protocol: int = 0, interface: int = 0) -> int:
    return (((source_ip & 0xFFFFFFFF) << 82)
            | ((destination_ip & 0xFFFFFFFF) << 50)
            | ((source_port & 0xFFFF) << 34)
            | ((destination_port & 0xFFFF) << 18)
            | ((protocol & 0xFF) << 10)
            | (interface & 0x3FF))


def raw_beat(body: int, tag: int = 0, configuration: bool = True, last: bool = True) -> int:
    return ((int(bool(last)) << DESC_LAST)
            | (int(bool(configuration)) << DESC_TYPE)
            | ((tag & TAG_MASK) << DESC_TAG_LO)
            | (body & KEY_MASK))


def lookup(key: int, tag: int = 0) -> int:
    return raw_beat(key, tag, configuration=False, last=False)


def opcode_body(operation: int) -> int:
    return (operation & 0xF) << 110


def insert(slot: int, priority: int, rule_class: int, allow: bool, key: int,
           tag: int = 0) -> list[int]:
    body = (opcode_body(OP_INSERT)
            | ((slot & 0x1F) << 105)
            | ((priority & 0x3F) << 99)
            | ((rule_class & 0x3) << 97)
            | (int(bool(allow)) << 96))
    return [raw_beat(body, tag, last=False), raw_beat(key, tag, last=True)]


def delete(slot: int, key: int, tag: int = 0) -> list[int]:
    body = opcode_body(OP_DELETE) | ((slot & 0x1F) << 105)
    return [raw_beat(body, tag, last=False), raw_beat(key, tag, last=True)]


def tuple_write(slot: int, enable: bool = True, source_prefix: int = 0,
                destination_prefix: int = 0, source_port_exact: bool = False,
                destination_port_exact: bool = False, protocol_exact: bool = False,
                interface_exact: bool = False, bound: int = 0, tag: int = 0) -> list[int]:
    body = (opcode_body(OP_TUPLE)
            | ((slot & 0x1F) << 105)
            | (int(bool(enable)) << 104)
            | ((source_prefix & 0x3F) << 98)
            | ((destination_prefix & 0x3F) << 92)
            | (int(bool(source_port_exact)) << 91)
            | (int(bool(destination_port_exact)) << 90)
            | (int(bool(protocol_exact)) << 89)
            | (int(bool(interface_exact)) << 88)
            | ((bound & 0x3F) << 82))
    return [raw_beat(body, tag, last=True)]


def counter_read(partition: int, counter: int, half: int = 0, tag: int = 0) -> list[int]:
    body = (opcode_body(OP_COUNTER)
            | ((partition & 0x7) << 107)
            | ((counter & 0x1F) << 102)
            | ((half & 0x1) << 101))
    return [raw_beat(body, tag, last=True)]


def verdict_payload(allow: bool, hit: bool, matched: bool, rule_class: int, slot: int) -> int:
    return ((int(bool(allow)) << 15) | (int(bool(hit)) << 14) | (int(bool(matched)) << 13)
            | ((rule_class & 0x3) << 11) | ((slot & 0x1F) << 6))


def verdict_word(kind: int, tag: int, payload: int) -> int:
    return ((kind & 0x3) << 30) | ((tag & TAG_MASK) << 16) | (payload & 0xFFFF)


# -----------------------------------------------------------------------------
# Configuration state
# -----------------------------------------------------------------------------

@dataclass(frozen=True)
class Tuple:
    enable: bool = False
    source_prefix: int = 0
    destination_prefix: int = 0
    source_port_exact: bool = False
    destination_port_exact: bool = False
    protocol_exact: bool = False
    interface_exact: bool = False
    bound: int = 0

    def pattern(self) -> tuple:
        return (self.source_prefix, self.destination_prefix, self.source_port_exact,
                self.destination_port_exact, self.protocol_exact, self.interface_exact)

    def mask(self) -> int:
        return make_key(prefix_mask(self.source_prefix),
                        prefix_mask(self.destination_prefix),
                        0xFFFF if self.source_port_exact else 0,
                        0xFFFF if self.destination_port_exact else 0,
                        0xFF if self.protocol_exact else 0,
                        0x3FF if self.interface_exact else 0)


@dataclass(frozen=True)
class Rule:
    slot: int
    masked_key: int
    priority: int
    rule_class: int
    allow: bool


@dataclass(frozen=True)
class Classification:
    allow: bool
    matched: bool
    rule_class: int
    slot: int
    priority: int
    visited: int
    early_exit: bool

    def payload(self, hit: bool = False) -> int:
        return verdict_payload(self.allow, hit, self.matched, self.rule_class, self.slot)


NO_MATCH = Classification(False, False, 0, 0, -1, 0, False)


# -----------------------------------------------------------------------------
# Expected verdict records
# -----------------------------------------------------------------------------

@dataclass(frozen=True)
class Expected:
    """One expected word of the verdict stream.

    word holds the hit bit clear and unknown counter data as zero. mask marks
    the bits that must match exactly. matches() applies the full rule.
    """

    kind: int
    tag: int
    payload: int | None
    hit: bool | None = None
    hit_allowed: bool = False
    data_low: int = 0
    data_high: int = 0

    @property
    def word(self) -> int:
        return verdict_word(self.kind, self.tag, self.payload or 0)

    @property
    def mask(self) -> int:
        if self.payload is None:
            return 0xFFFF0000
        if self.kind == KIND_VERDICT and self.hit_allowed:
            return 0xFFFFFFFF & ~HIT_BIT
        return 0xFFFFFFFF

    @property
    def status(self) -> int | None:
        return self.payload & 0xFF if self.kind == KIND_ACK else None

    def matches(self, word: int) -> bool:
        if (word ^ self.word) & self.mask:
            return False
        if self.payload is None:
            data = word & 0xFFFF
            if self.data_high - self.data_low >= 0xFFFF:
                return True
            return any((value & 0xFFFF) == data
                       for value in range(self.data_low, self.data_high + 1))
        return True


def acknowledge(tag: int, status: int) -> Expected:
    return Expected(KIND_ACK, tag, status & 0xFF)


# -----------------------------------------------------------------------------
# Counter ranges
# -----------------------------------------------------------------------------

@dataclass
class Span:
    """Counter value as a range, unbounded, reduced modulo 2^32 on read."""

    low: int = 0
    high: int = 0

    def add(self, certain: bool, amount: int = 1) -> None:
        if certain:
            self.low += amount
        self.high += amount

    @property
    def exact(self) -> bool:
        return self.low == self.high


@dataclass
class PartitionCounters:
    spans: list[Span] = field(default_factory=lambda: [Span() for _ in range(COUNTERS)])
    holding: Span = field(default_factory=Span)


@dataclass
class OpenPacket:
    operation: int
    tag: int
    body: int


# -----------------------------------------------------------------------------
# Model
# -----------------------------------------------------------------------------

class TitaniaModel:
    def __init__(self) -> None:
        self.reset()

    def reset(self) -> None:
        self.tuples = [Tuple() for _ in range(TUPLE_SLOTS)]
        self.rules: dict[tuple[int, int], Rule] = {}
        self.bucket_use = [0] * BUCKETS
        self.rule_count = [0] * TUPLE_SLOTS
        self.counters = [PartitionCounters() for _ in range(PARTITIONS)]
        self.seen_since_change: set[int] = set()
        self.changes = 0
        self.packet: OpenPacket | None = None
        self.discarding = False

    # ---------------------------------------------------------------- stream
    def push(self, descriptor: int) -> list[Expected]:
        last = bool((descriptor >> DESC_LAST) & 1)
        configuration = bool((descriptor >> DESC_TYPE) & 1)
        tag = (descriptor >> DESC_TAG_LO) & TAG_MASK
        body = descriptor & KEY_MASK

        if not configuration:
            produced = []
            if self.packet is not None:
                produced.append(acknowledge(self.packet.tag, STATUS_INTERRUPTED))
                self.packet = None
                self.discarding = True
            produced.append(self._lookup(tag, body))
            return produced

        if self.discarding:
            self.discarding = not last
            return []

        if self.packet is None:
            return self._first_beat(tag, body, last)

        packet = self.packet
        self.packet = None
        if not last:
            self.discarding = True
            return [acknowledge(packet.tag, STATUS_LENGTH)]
        return [self._execute(packet.operation, packet.tag, packet.body, body)]

    def push_all(self, descriptors) -> list[Expected]:
        produced = []
        for descriptor in descriptors:
            produced.extend(self.push(descriptor))
        return produced

    def _first_beat(self, tag: int, body: int, last: bool) -> list[Expected]:
        operation = (body >> 110) & 0xF
        beats = OP_BEATS.get(operation)
        if beats is None:
            self.discarding = not last
            return [acknowledge(tag, STATUS_UNKNOWN_OP)]
        if beats == 1:
            if not last:
                self.discarding = True
                return [acknowledge(tag, STATUS_LENGTH)]
            return [self._execute(operation, tag, body, None)]
        if last:
            return [acknowledge(tag, STATUS_LENGTH)]
        self.packet = OpenPacket(operation, tag, body)
        return []

    # ---------------------------------------------------------- operations
    def _execute(self, operation: int, tag: int, first: int, second: int | None) -> Expected:
        if operation == OP_INSERT:
            return acknowledge(tag, self._insert(first, second))
        if operation == OP_DELETE:
            return acknowledge(tag, self._delete(first, second))
        if operation == OP_TUPLE:
            return acknowledge(tag, self._tuple_write(first))
        return self._counter_read(tag, first)

    def _insert(self, first: int, key: int) -> int:
        slot = (first >> 105) & 0x1F
        if slot >= TUPLE_SLOTS:
            return STATUS_BAD_SLOT
        pattern = self.tuples[slot]
        if not pattern.enable:
            return STATUS_DISABLED
        priority = (first >> 99) & 0x3F
        if priority > pattern.bound:
            return STATUS_PRIORITY
        masked = key & pattern.mask()
        if (slot, masked) in self.rules:
            return STATUS_DUPLICATE
        bucket = bucket_of(masked, slot)
        if self.bucket_use[bucket] >= BUCKET_ENTRIES:
            return STATUS_FULL
        self.rules[(slot, masked)] = Rule(slot, masked, priority, (first >> 97) & 0x3,
                                          bool((first >> 96) & 1))
        self.bucket_use[bucket] += 1
        self.rule_count[slot] += 1
        self._change()
        return STATUS_DONE

    def _delete(self, first: int, key: int) -> int:
        slot = (first >> 105) & 0x1F
        if slot >= TUPLE_SLOTS:
            return STATUS_BAD_SLOT
        pattern = self.tuples[slot]
        if not pattern.enable:
            return STATUS_DISABLED
        masked = key & pattern.mask()
        if (slot, masked) not in self.rules:
            return STATUS_NOT_FOUND
        del self.rules[(slot, masked)]
        self.bucket_use[bucket_of(masked, slot)] -= 1
        self.rule_count[slot] -= 1
        self._change()
        return STATUS_DONE

    def _tuple_write(self, first: int) -> int:
        slot = (first >> 105) & 0x1F
        if slot >= TUPLE_SLOTS:
            return STATUS_BAD_SLOT
        written = Tuple(enable=bool((first >> 104) & 1),
                        source_prefix=(first >> 98) & 0x3F,
                        destination_prefix=(first >> 92) & 0x3F,
                        source_port_exact=bool((first >> 91) & 1),
                        destination_port_exact=bool((first >> 90) & 1),
                        protocol_exact=bool((first >> 89) & 1),
                        interface_exact=bool((first >> 88) & 1),
                        bound=(first >> 82) & 0x3F)
        if written.source_prefix > 32 or written.destination_prefix > 32:
            return STATUS_PREFIX
        present = self.tuples[slot]
        if self.rule_count[slot] > 0:
            keeps_rules_exact = (written.enable
                                 and written.pattern() == present.pattern()
                                 and written.bound >= present.bound)
            if not keeps_rules_exact:
                return STATUS_IN_USE
        self.tuples[slot] = written
        self._change()
        return STATUS_DONE

    def _counter_read(self, tag: int, first: int) -> Expected:
        partition = (first >> 107) & 0x7
        counter = (first >> 102) & 0x1F
        half = (first >> 101) & 0x1
        if counter >= COUNTERS:
            return acknowledge(tag, STATUS_BAD_COUNTER)
        state = self.counters[partition]
        if half == 0:
            span = state.spans[counter]
            low, high = span.low, span.high
            if high - low >= COUNTER_MODULUS:
                state.holding = Span(0, 0xFFFF)
            else:
                state.holding = Span(low >> 16, high >> 16)
        else:
            low, high = state.holding.low, state.holding.high
        if low == high:
            return Expected(KIND_COUNTER, tag, low & 0xFFFF, data_low=low, data_high=high)
        return Expected(KIND_COUNTER, tag, None, data_low=low, data_high=high)

    def _change(self) -> None:
        self.changes += 1
        self.seen_since_change.clear()

    # ------------------------------------------------------------- lookups
    def _lookup(self, tag: int, key: int) -> Expected:
        result = self.classify(key)
        first = key not in self.seen_since_change
        spans = self.counters[partition_of(key)].spans

        spans[COUNTER_LOOKUPS].add(True)
        spans[COUNTER_HITS].add(False, 0 if first else 1)
        spans[COUNTER_MISSES].add(first)
        spans[COUNTER_FILLS].add(first)
        spans[COUNTER_PROBES].add(first)
        if result.early_exit:
            spans[COUNTER_EARLY_EXITS].add(first)
        if result.matched:
            spans[COUNTER_SLOT_BASE + result.slot].add(first)
        else:
            spans[COUNTER_UNMATCHED].add(first)

        self.seen_since_change.add(key)
        return Expected(KIND_VERDICT, tag, result.payload(hit=False), hit=None,
                        hit_allowed=not first)

    def hit_permitted(self, key: int) -> bool:
        """Whether the next lookup of key may carry the hit bit."""
        return (key & KEY_MASK) in self.seen_since_change

    def probe_order(self) -> list[int]:
        enabled = [slot for slot in range(TUPLE_SLOTS) if self.tuples[slot].enable]
        return sorted(enabled, key=lambda slot: (-self.tuples[slot].bound, slot))

    def match_in_slot(self, key: int, slot: int) -> Rule | None:
        return self.rules.get((slot, key & self.tuples[slot].mask()))

    def classify(self, key: int) -> Classification:
        order = self.probe_order()
        best: Rule | None = None
        visited = 0
        for position, slot in enumerate(order):
            visited += 1
            rule = self.match_in_slot(key, slot)
            if rule is not None and (best is None or rule.priority > best.priority
                                     or (rule.priority == best.priority and slot < best.slot)):
                best = rule
            following = order[position + 1] if position + 1 < len(order) else None
            if following is None:
                break
            if best is not None and best.priority > self.tuples[following].bound:
                break
        early_exit = visited < len(order)
        if best is None:
            return Classification(False, False, 0, 0, -1, visited, early_exit)
        return Classification(best.allow, True, best.rule_class, best.slot, best.priority,
                              visited, early_exit)

    def classify_exhaustive(self, key: int) -> Classification:
        best: Rule | None = None
        for slot in range(TUPLE_SLOTS):
            if not self.tuples[slot].enable:
                continue
            rule = self.match_in_slot(key, slot)
            if rule is not None and (best is None or rule.priority > best.priority):
                best = rule
        if best is None:
            return NO_MATCH
        return Classification(best.allow, True, best.rule_class, best.slot, best.priority,
                              0, False)

    # ------------------------------------------------------------- queries
    def counter_span(self, partition: int, counter: int) -> tuple[int, int]:
        span = self.counters[partition].spans[counter]
        return span.low, span.high


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------

def read_descriptors(lines) -> list[int]:
    descriptors = []
    for line in lines:
        text = line.split("#", 1)[0].strip()
        if text:
            descriptors.append(int(text, 16))
    return descriptors


def main(argv: list[str] | None = None) -> int:
    parser = argparse.ArgumentParser(
        description="Print the expected verdict words for a file of descriptors, one "
                    "hexadecimal descriptor a line. Each output line holds the expected "
                    "word and the mask of bits that must match.")
    parser.add_argument("descriptors", help="descriptor file, '-' for standard input")
    arguments = parser.parse_args(argv)

    if arguments.descriptors == "-":
        descriptors = read_descriptors(sys.stdin)
    else:
        with open(arguments.descriptors, encoding="ascii") as handle:
            descriptors = read_descriptors(handle)

    model = TitaniaModel()
    for expected in model.push_all(descriptors):
        print(f"{expected.word:08x} {expected.mask:08x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
