# =============================================================================
# test_titania_model.py
# Tests of the Titania-ACL reference model
# =============================================================================

import random
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))

import titania_model as tm  # noqa: E402

PACKAGE = HERE.parent / "rtl" / "acl_pkg.sv"

FLOW_A = tm.make_key(0x0A000001, 0x0A000002, 1234, 80, 6, 5)
FLOW_B = tm.make_key(0x0A000003, 0x0A000002, 4321, 80, 6, 5)
FLOW_C = tm.make_key(0xC0A80001, 0x0A000002, 1234, 443, 17, 9)


def statuses(expected):
    return [record.status for record in expected]


def only(expected):
    assert len(expected) == 1
    return expected[0]


def fresh_model(*packets):
    model = tm.TitaniaModel()
    for packet in packets:
        for record in model.push_all(packet):
            assert record.status == tm.STATUS_DONE, packet
    return model


def exact_slot(slot, bound, **pattern):
    return tm.tuple_write(slot, True, pattern.get("source_prefix", 32),
                          pattern.get("destination_prefix", 32), True, True, True, True,
                          bound)


# -----------------------------------------------------------------------------
# Hash functions
# -----------------------------------------------------------------------------

# Chunks of FLOW_A, worked out by hand from the key layout:
#   c0 = 0x1805 (protocol 6 at bit 10, interface 5)
#   c1 = 0x0140 (destination port 80 at bit 18)
#   c2 = 0x1348 (source port 1234 at bit 34)
#   c3 = 0x0008, c4 = 0x2800 (destination address 10.0.0.2 at bit 50)
#   c5 = 0x0004, c6 = 0x2800, c7 = 0 (source address 10.0.0.1 at bit 82)
# flow hash: 1805 ^ 0280 ^ 4d20 ^ 0040 ^ 8002 ^ 0080 ^ 000a = d76d
# partition: h[2:0] 5, h[5:3] 5, h[8:6] 5, h[11:9] 3, h[14:12] 5, h[15] 1,
#   5 ^ 5 ^ 5 ^ 3 ^ 5 ^ 1 = 2
# bucket fold: 300a ^ 0a00 ^ 6902 ^ 0400 ^ 0050 ^ 2000 ^ 0500 = 7258
HAND_VALUES = [
    # key, flow hash, partition, set, bucket of slot 0, slot, bucket of slot
    (FLOW_A, 0xD76D, 2, 0xED, 0x2A, 9, 0x62),
    (1, 0x0001, 1, 0x00, 0x02, 3, 0x1A),
    (1 << 17, 0x0004, 4, 0x00, 0x10, 1, 0x18),
    (1 << 113, 0x0100, 4, 0x20, 0x01, 0, 0x01),
    (0xFFFF << 32, 0xFFFF, 6, 0xFF, 0x00, 5, 0x28),
]


@pytest.mark.parametrize("key, folded, partition, cache_set, bucket0, slot, bucket", HAND_VALUES)
def test_hash_hand_values(key, folded, partition, cache_set, bucket0, slot, bucket):
    assert tm.flow_hash(key) == folded
    assert tm.partition_of(key) == partition
    assert tm.cache_set_of(key) == cache_set
    assert tm.bucket_of(key, 0) == bucket0
    assert tm.bucket_of(key, slot) == bucket


def test_every_key_bit_reaches_partition():
    for position in range(16):
        assert tm.partition_of(1 << position) == 1 << (position % 3 if position < 15 else 0)
    for position in range(tm.KEY_BITS):
        assert tm.partition_of(1 << position) != 0, position


def test_source_ports_spread_over_partitions_and_sets():
    # Source ports 0 to 4095 change hash bits 15:4 only, so h[2:0] alone
    # would put every one of these flows in a single partition.
    keys = [tm.make_key(0x0A000001, 0x0A000002, port, 443, 6, 5) for port in range(4096)]
    placed = {}
    for key in keys:
        placed.setdefault(tm.partition_of(key), []).append(tm.cache_set_of(key))
    assert sorted(placed) == list(range(tm.PARTITIONS))
    for partition, sets in placed.items():
        assert len(sets) == 512, partition
        # 128 sets with exactly four flows each: a partition's four ways hold
        # all of its flows, and no set holds a fifth.
        counts = {cache_set: sets.count(cache_set) for cache_set in sets}
        assert len(counts) == 128, partition
        assert set(counts.values()) == {4}, partition


def test_hash_matches_package():
    simulator = shutil.which("iverilog")
    runner = shutil.which("vvp")
    assert simulator and runner, "iverilog and vvp are needed to cross-check acl_pkg"

    generator = random.Random(7)
    keys = [FLOW_A, FLOW_B, (1 << 114) - 1] + [generator.getrandbits(114) for _ in range(40)]
    tuples = [generator.getrandbits(23) & ~(0x3 << 20) & ~(0x3 << 14) for _ in range(8)]
    tuples += [(32 << 16) | (32 << 10) | (0xF << 6), 0]

    lines = ["module hash_check;", "  import acl_pkg::*;", "  initial begin"]
    for key in keys:
        lines.append(f"    $display(\"%h %h %h %h\", flow_hash(114'h{key:x}), "
                     f"cache_set_of(114'h{key:x}), partition_of(114'h{key:x}), "
                     f"bucket_of(114'h{key:x}, 5'd{key % 16}));")
    for word in tuples:
        lines.append(f"    $display(\"%h\", tuple_mask(23'h{word:x}));")
    lines += ["  end", "endmodule", ""]

    workspace = HERE.parent / "build" / "model" / "hash_check"
    workspace.mkdir(parents=True, exist_ok=True)
    (workspace / "hash_check.sv").write_text("\n".join(lines))
    subprocess.run([simulator, "-g2012", "-o", str(workspace / "hash_check"), str(PACKAGE),
                    str(workspace / "hash_check.sv")], check=True)
    output = subprocess.run([runner, "-n", str(workspace / "hash_check")], check=True,
                            capture_output=True, text=True).stdout.split("\n")

    for key, line in zip(keys, output):
        folded, cache_set, partition, bucket = (int(field, 16) for field in line.split())
        assert folded == tm.flow_hash(key)
        assert cache_set == tm.cache_set_of(key)
        assert partition == tm.partition_of(key)
        assert bucket == tm.bucket_of(key, key % 16)
    for word, line in zip(tuples, output[len(keys):]):
        pattern = tm.Tuple(True, (word >> 16) & 0x3F, (word >> 10) & 0x3F, bool(word & 1 << 9),
                           bool(word & 1 << 8), bool(word & 1 << 7), bool(word & 1 << 6))
        assert int(line, 16) == pattern.mask()


# -----------------------------------------------------------------------------
# Reset state and verdict format
# -----------------------------------------------------------------------------

def test_reset_state_denies():
    model = tm.TitaniaModel()
    record = only(model.push(tm.lookup(FLOW_A, tag=0x1234)))
    assert record.word == 0x1234 << 16
    assert record.hit is None and not record.hit_allowed
    assert record.mask == 0xFFFFFFFF
    assert not record.matches(record.word | tm.HIT_BIT)
    for counter in range(tm.COUNTERS):
        expected = 1 if counter in (0, 2, 3, 4, 6) else 0
        partition = tm.partition_of(FLOW_A)
        assert model.counter_span(partition, counter) == (expected, expected), counter


def test_verdict_fields():
    model = fresh_model(exact_slot(6, 20), tm.insert(6, 17, 2, True, FLOW_A))
    record = only(model.push(tm.lookup(FLOW_A, tag=0x3FFF)))
    assert record.kind == tm.KIND_VERDICT
    assert record.word == (0x3FFF << 16) | (1 << 15) | (1 << 13) | (2 << 11) | (6 << 6)


def test_reset_clears_configuration():
    model = fresh_model(exact_slot(6, 20), tm.insert(6, 17, 2, True, FLOW_A))
    model.push(tm.lookup(FLOW_A))
    model.reset()
    assert only(model.push(tm.lookup(FLOW_A))).payload == 0
    assert only(model.push_all(tm.counter_read(tm.partition_of(FLOW_A), 0))).payload == 1


# -----------------------------------------------------------------------------
# Status codes
# -----------------------------------------------------------------------------

def colliding_keys(slot, count):
    """Keys whose exact-match rules fall into one bucket of slot."""
    found = {}
    for value in range(1, 1 << 16):
        key = tm.make_key(value, 0x0A000002, 1, 2, 6, 1)
        found.setdefault(tm.bucket_of(key, slot), []).append(key)
        full = [keys for keys in found.values() if len(keys) >= count]
        if full:
            return full[0][:count]
    raise AssertionError("no bucket collision found")


def test_status_done_and_change():
    model = tm.TitaniaModel()
    assert statuses(model.push_all(exact_slot(3, 40))) == [tm.STATUS_DONE]
    assert statuses(model.push_all(tm.insert(3, 40, 1, True, FLOW_A))) == [tm.STATUS_DONE]
    assert statuses(model.push_all(tm.delete(3, FLOW_A))) == [tm.STATUS_DONE]
    assert model.changes == 3


def test_status_unknown_operation_discards_packet():
    model = tm.TitaniaModel()
    first = tm.raw_beat(tm.opcode_body(9), tag=5, last=False)
    middle = tm.raw_beat(tm.opcode_body(1), tag=6, last=False)
    closing = tm.raw_beat(tm.opcode_body(3), tag=7, last=True)
    assert statuses(model.push(first)) == [tm.STATUS_UNKNOWN_OP]
    assert model.push(middle) == []
    assert model.push(closing) == []
    assert statuses(model.push_all(exact_slot(0, 1))) == [tm.STATUS_DONE]
    assert only(model.push_all([tm.raw_beat(0, tag=2, last=True)])).word == (1 << 30) | (2 << 16) | 1


def test_status_wrong_beat_count():
    model = tm.TitaniaModel()
    insert_first, insert_key = tm.insert(0, 0, 0, True, FLOW_A, tag=9)
    short_insert = insert_first | (1 << tm.DESC_LAST)
    assert statuses(model.push(short_insert)) == [tm.STATUS_LENGTH]

    long_tuple = exact_slot(0, 1)[0] & ~(1 << tm.DESC_LAST)
    assert statuses(model.push(long_tuple)) == [tm.STATUS_LENGTH]
    assert model.push(insert_key) == []

    assert model.push(insert_first) == []
    assert statuses(model.push(insert_key & ~(1 << tm.DESC_LAST))) == [tm.STATUS_LENGTH]
    assert model.push(insert_key) == []
    assert model.changes == 0
    assert not any(pattern.enable for pattern in model.tuples)


def test_status_interrupted_by_lookup():
    model = fresh_model(exact_slot(4, 30))
    first, second = tm.insert(4, 30, 1, True, FLOW_A, tag=0x21)
    assert model.push(first) == []
    produced = model.push(tm.lookup(FLOW_A, tag=0x22))
    assert [(record.kind, record.tag) for record in produced] == [(1, 0x21), (0, 0x22)]
    assert produced[0].status == tm.STATUS_INTERRUPTED
    assert produced[1].payload == 0

    following = model.push(tm.lookup(FLOW_A, tag=0x23))
    assert [(record.kind, record.tag) for record in following] == [(0, 0x23)]
    assert model.push(second) == []
    assert only(model.push(tm.lookup(FLOW_A))).payload == 0
    assert model.rule_count[4] == 0


def test_interrupted_packet_wins_over_field_errors():
    model = tm.TitaniaModel()
    first, _ = tm.insert(20, 63, 0, True, FLOW_A, tag=1)
    model.push(first)
    assert statuses(model.push(tm.lookup(FLOW_B))[:1]) == [tm.STATUS_INTERRUPTED]


def test_status_slot_range():
    model = tm.TitaniaModel()
    assert statuses(model.push_all(exact_slot(16, 1))) == [tm.STATUS_BAD_SLOT]
    assert statuses(model.push_all(tm.insert(31, 0, 0, True, FLOW_A))) == [tm.STATUS_BAD_SLOT]
    assert statuses(model.push_all(tm.delete(17, FLOW_A))) == [tm.STATUS_BAD_SLOT]


def test_status_disabled_and_priority():
    model = tm.TitaniaModel()
    assert statuses(model.push_all(tm.insert(2, 0, 0, True, FLOW_A))) == [tm.STATUS_DISABLED]
    assert statuses(model.push_all(tm.delete(2, FLOW_A))) == [tm.STATUS_DISABLED]
    model.push_all(exact_slot(2, 12))
    assert statuses(model.push_all(tm.insert(2, 13, 0, True, FLOW_A))) == [tm.STATUS_PRIORITY]
    assert statuses(model.push_all(tm.insert(2, 12, 0, True, FLOW_A))) == [tm.STATUS_DONE]


def test_status_duplicate_full_and_not_found():
    model = fresh_model(exact_slot(5, 63))
    keys = colliding_keys(5, 5)
    for key in keys[:4]:
        assert statuses(model.push_all(tm.insert(5, 3, 0, True, key))) == [tm.STATUS_DONE]
    assert statuses(model.push_all(tm.insert(5, 3, 0, True, keys[4]))) == [tm.STATUS_FULL]
    assert statuses(model.push_all(tm.insert(5, 9, 1, False, keys[0]))) == [tm.STATUS_DUPLICATE]
    assert statuses(model.push_all(tm.delete(5, keys[4]))) == [tm.STATUS_NOT_FOUND]
    assert statuses(model.push_all(tm.delete(5, keys[1]))) == [tm.STATUS_DONE]
    assert statuses(model.push_all(tm.insert(5, 3, 0, True, keys[4]))) == [tm.STATUS_DONE]


def test_bucket_shared_between_slots():
    model = fresh_model(exact_slot(1, 63), exact_slot(2, 63))
    keys = colliding_keys(1, 4)
    for key in keys:
        assert only(model.push_all(tm.insert(1, 0, 0, True, key))).status == tm.STATUS_DONE
    bucket = tm.bucket_of(keys[0], 1)
    other = next(key for key in (tm.make_key(v, 7, 7, 7, 7, 7) for v in range(1 << 16))
                 if tm.bucket_of(key, 2) == bucket)
    assert statuses(model.push_all(tm.insert(2, 0, 0, True, other))) == [tm.STATUS_FULL]


def test_status_tuple_write_refusals():
    model = fresh_model(exact_slot(3, 40), tm.insert(3, 40, 0, False, FLOW_A),
                        exact_slot(5, 30), tm.insert(5, 30, 0, True, FLOW_A))
    before = only(model.push(tm.lookup(FLOW_A))).payload

    refused = [
        exact_slot(3, 20),
        exact_slot(3, 40, source_prefix=16),
        tm.tuple_write(3, True, 32, 32, True, True, True, False, 40),
        tm.tuple_write(3, False, 32, 32, True, True, True, True, 40),
    ]
    for packet in refused:
        assert statuses(model.push_all(packet)) == [tm.STATUS_IN_USE]
    assert model.changes == 4
    assert only(model.push(tm.lookup(FLOW_A))).payload == before

    assert statuses(model.push_all(exact_slot(3, 45))) == [tm.STATUS_DONE]
    assert statuses(model.push_all(exact_slot(3, 45))) == [tm.STATUS_DONE]
    assert statuses(model.push_all(tm.tuple_write(7, False, 0, 0, bound=0))) == [tm.STATUS_DONE]
    assert only(model.push(tm.lookup(FLOW_A))).payload == before


def test_status_prefix_checked_before_in_use():
    model = fresh_model(exact_slot(3, 40), tm.insert(3, 40, 0, False, FLOW_A))
    assert statuses(model.push_all(exact_slot(3, 40, source_prefix=33))) == [tm.STATUS_PREFIX]
    assert statuses(model.push_all(exact_slot(8, 1, destination_prefix=63))) == [tm.STATUS_PREFIX]


def test_status_counter_number():
    model = tm.TitaniaModel()
    assert statuses(model.push_all(tm.counter_read(0, 24))) == [tm.STATUS_BAD_COUNTER]
    assert statuses(model.push_all(tm.counter_read(7, 31, 1))) == [tm.STATUS_BAD_COUNTER]
    record = only(model.push_all(tm.counter_read(7, 23, 1)))
    assert record.kind == tm.KIND_COUNTER and record.payload == 0


def test_every_status_code_reached():
    reached = set()
    model = tm.TitaniaModel()
    keys = colliding_keys(0, 5)
    packets = [
        exact_slot(0, 10), tm.insert(0, 1, 0, True, keys[0]),
        [tm.raw_beat(tm.opcode_body(0))],
        [tm.insert(0, 1, 0, True, FLOW_A)[0] | 1 << tm.DESC_LAST],
        exact_slot(18, 1), tm.insert(1, 1, 0, True, FLOW_A), tm.insert(0, 11, 0, True, FLOW_A),
        tm.insert(0, 1, 0, True, keys[1]), tm.insert(0, 1, 0, True, keys[2]),
        tm.insert(0, 1, 0, True, keys[3]), tm.insert(0, 1, 0, True, keys[4]),
        tm.insert(0, 1, 0, True, keys[0]), tm.delete(0, FLOW_A), exact_slot(0, 9),
        exact_slot(2, 9, source_prefix=40), tm.counter_read(0, 30),
    ]
    for packet in packets:
        reached.update(statuses(model.push_all(packet)))
    model.push(tm.insert(0, 1, 0, True, FLOW_A)[0])
    reached.update(record.status for record in model.push(tm.lookup(FLOW_A)))
    assert reached - {None} == set(range(13))


# -----------------------------------------------------------------------------
# Classification
# -----------------------------------------------------------------------------

def test_rule_key_is_masked_on_insert():
    model = fresh_model(tm.tuple_write(1, True, 24, 0, False, True, True, False, 20),
                        tm.insert(1, 20, 3, True, FLOW_A))
    neighbour = tm.make_key(0x0A0000FE, 0x01020304, 999, 80, 6, 1023)
    outsider = tm.make_key(0x0A0001FE, 0x01020304, 999, 80, 6, 1023)
    assert only(model.push(tm.lookup(neighbour))).payload == tm.verdict_payload(1, 0, 1, 3, 1)
    assert only(model.push(tm.lookup(outsider))).payload == 0


def test_tie_goes_to_lower_slot():
    model = fresh_model(exact_slot(2, 40), tm.insert(2, 30, 1, False, FLOW_A),
                        exact_slot(1, 30), tm.insert(1, 30, 2, True, FLOW_A))
    assert model.probe_order() == [2, 1]
    result = model.classify(FLOW_A)
    assert (result.slot, result.allow, result.rule_class) == (1, True, 2)
    assert result.visited == 2 and not result.early_exit
    assert only(model.push(tm.lookup(FLOW_A))).payload == tm.verdict_payload(1, 0, 1, 2, 1)


def test_equal_bounds_probe_in_slot_order():
    model = fresh_model(exact_slot(9, 25), tm.insert(9, 25, 0, False, FLOW_A),
                        exact_slot(4, 25), tm.insert(4, 25, 0, True, FLOW_A),
                        exact_slot(0, 5))
    assert model.probe_order() == [4, 9, 0]
    result = model.classify(FLOW_A)
    assert result.slot == 4 and result.visited == 2 and result.early_exit


def test_early_exit_counts():
    model = fresh_model(exact_slot(0, 50), tm.insert(0, 50, 0, True, FLOW_A),
                        exact_slot(1, 40), exact_slot(2, 50))
    partition = tm.partition_of(FLOW_A)
    model.push(tm.lookup(FLOW_A))
    model.push(tm.lookup(FLOW_B))
    result = model.classify(FLOW_A)
    assert (result.visited, result.early_exit) == (2, True)
    assert model.counter_span(partition, tm.COUNTER_EARLY_EXITS)[0] == 1
    assert model.counter_span(partition, tm.COUNTER_SLOT_BASE + 0) == (1, 1)


def random_configuration(generator, model):
    prefixes = [0, 8, 16, 24, 32]
    for slot in generator.sample(range(tm.TUPLE_SLOTS), generator.randint(3, 12)):
        packet = tm.tuple_write(slot, True, generator.choice(prefixes), generator.choice(prefixes),
                                generator.random() < 0.5, generator.random() < 0.5,
                                generator.random() < 0.5, generator.random() < 0.3,
                                generator.randint(0, 12))
        model.push_all(packet)
    for _ in range(generator.randint(5, 60)):
        slot = generator.randrange(tm.TUPLE_SLOTS)
        bound = model.tuples[slot].bound
        packet = tm.insert(slot, generator.randint(max(0, bound - 4), bound), generator.randrange(4),
                           generator.random() < 0.5, random_key(generator))
        model.push_all(packet)


def random_key(generator):
    return tm.make_key(generator.choice([0x0A000001, 0x0A000102, 0x0A010203, 0xC0A80001]),
                       generator.choice([0x0A000002, 0x0A0001FF, 0x08080808]),
                       generator.choice([1234, 53, 80]), generator.choice([80, 443, 53]),
                       generator.choice([6, 17]), generator.choice([1, 5]))


def test_early_exit_equals_exhaustive_search():
    generator = random.Random(2024)
    compared = ties = exits = 0
    for _ in range(300):
        model = tm.TitaniaModel()
        random_configuration(generator, model)
        for _ in range(40):
            key = random_key(generator)
            probed = model.classify(key)
            reference = model.classify_exhaustive(key)
            assert (probed.allow, probed.matched, probed.rule_class, probed.slot) == \
                (reference.allow, reference.matched, reference.rule_class, reference.slot)
            priorities = [model.match_in_slot(key, slot).priority for slot in model.probe_order()
                          if model.match_in_slot(key, slot)]
            ties += reference.matched and priorities.count(reference.priority) > 1
            exits += probed.early_exit
            compared += 1
    assert compared == 12000
    assert ties > 100 and exits > 1000


def test_strict_early_exit_is_needed():
    model = fresh_model(exact_slot(2, 40), tm.insert(2, 30, 1, False, FLOW_A),
                        exact_slot(1, 30), tm.insert(1, 30, 2, True, FLOW_A))
    order = model.probe_order()
    first = model.match_in_slot(FLOW_A, order[0])
    assert first.priority >= model.tuples[order[1]].bound
    assert model.classify(FLOW_A).slot == model.classify_exhaustive(FLOW_A).slot == 1


# -----------------------------------------------------------------------------
# Hit bit and counters
# -----------------------------------------------------------------------------

def test_hit_permission_follows_changes():
    model = fresh_model(exact_slot(0, 10))
    assert not only(model.push(tm.lookup(FLOW_A))).hit_allowed
    second = only(model.push(tm.lookup(FLOW_A)))
    assert second.hit_allowed and second.matches(second.word | tm.HIT_BIT)
    assert model.hit_permitted(FLOW_A) and not model.hit_permitted(FLOW_B)

    model.push_all(tm.counter_read(0, 0))
    model.push_all(tm.insert(0, 11, 0, True, FLOW_B))
    assert model.hit_permitted(FLOW_A)

    model.push_all(tm.insert(0, 1, 0, True, FLOW_B))
    assert not model.hit_permitted(FLOW_A)
    assert not only(model.push(tm.lookup(FLOW_A))).hit_allowed


def test_counters_of_repeated_flow():
    model = fresh_model(exact_slot(0, 10), tm.insert(0, 4, 0, True, FLOW_A))
    partition = tm.partition_of(FLOW_A)
    for _ in range(5):
        model.push(tm.lookup(FLOW_A))
    assert model.counter_span(partition, tm.COUNTER_LOOKUPS) == (5, 5)
    assert model.counter_span(partition, tm.COUNTER_HITS) == (0, 4)
    assert model.counter_span(partition, tm.COUNTER_MISSES) == (1, 5)
    assert model.counter_span(partition, tm.COUNTER_PROBES) == (1, 5)
    assert model.counter_span(partition, tm.COUNTER_SLOT_BASE) == (1, 5)
    assert model.counter_span(partition, tm.COUNTER_UNMATCHED) == (0, 0)

    exact = only(model.push_all(tm.counter_read(partition, tm.COUNTER_LOOKUPS, tag=3)))
    assert exact.word == (2 << 30) | (3 << 16) | 5
    ranged = only(model.push_all(tm.counter_read(partition, tm.COUNTER_HITS)))
    assert ranged.payload is None and ranged.mask == 0xFFFF0000
    assert ranged.matches(2 << 30 | 4) and not ranged.matches(2 << 30 | 5)
    assert only(model.push_all(tm.counter_read(partition, tm.COUNTER_HITS, 1))).payload == 0


def test_counter_halves_and_holding_register():
    model = tm.TitaniaModel()
    partition = tm.partition_of(FLOW_B)
    assert only(model.push_all(tm.counter_read(partition, 0, 1))).payload == 0

    for _ in range(0x10000 + 6):
        model.push(tm.lookup(FLOW_B))
    assert only(model.push_all(tm.counter_read(partition, 0, 1))).payload == 0
    assert only(model.push_all(tm.counter_read(partition, 0, 0))).payload == 6

    for _ in range(3):
        model.push(tm.lookup(FLOW_B))
    assert only(model.push_all(tm.counter_read(partition, 0, 1))).payload == 1
    assert only(model.push_all(tm.counter_read(partition, 7, 0))).payload == 0
    assert only(model.push_all(tm.counter_read(partition, 0, 1))).payload == 0

    other = (partition + 1) % tm.PARTITIONS
    model.push_all(tm.counter_read(partition, 0, 0))
    assert only(model.push_all(tm.counter_read(other, 0, 1))).payload == 0
    assert only(model.push_all(tm.counter_read(partition, 0, 1))).payload == 1


def test_counters_wrap_at_32_bits():
    model = tm.TitaniaModel()
    span = model.counters[3].spans[0]
    span.low = span.high = (1 << 32) + 0x0002_0007
    assert only(model.push_all(tm.counter_read(3, 0, 0))).payload == 7
    assert only(model.push_all(tm.counter_read(3, 0, 1))).payload == 2


def test_failed_packets_leave_counters():
    model = tm.TitaniaModel()
    model.push(tm.lookup(FLOW_C))
    model.push_all(tm.counter_read(0, 30))
    model.push_all(tm.insert(0, 1, 0, True, FLOW_C))
    assert model.counter_span(tm.partition_of(FLOW_C), 0) == (1, 1)
    assert model.changes == 0


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------

def test_command_line(tmp_path):
    descriptors = (exact_slot(0, 8) + tm.insert(0, 8, 1, True, FLOW_A, tag=1)
                   + [tm.lookup(FLOW_A, tag=2), tm.lookup(FLOW_A, tag=3)])
    stream = tmp_path / "stream.hex"
    stream.write_text("# tuple, insert, two lookups\n"
                      + "".join(f"{value:033x}\n" for value in descriptors))
    output = subprocess.run([sys.executable, str(HERE / "titania_model.py"), str(stream)],
                            check=True, capture_output=True, text=True).stdout.split()
    verdict = 0xA800 | (0 << 6)
    assert output == ["40000000", "ffffffff", "40010000", "ffffffff",
                      f"{(2 << 16) | verdict:08x}", "ffffffff",
                      f"{(3 << 16) | verdict:08x}", "ffffbfff"]
