# ============================================================================
# test_model.py
# Unit tests of the reference model
# ============================================================================

import itertools
import random
from pathlib import Path

import pytest

from fct_model import (
    BANK_COUNT,
    BANK_FP,
    BANK_KEY,
    BYTES_MAX,
    COUNT_WORD_W,
    FP_WORD_W,
    INJECT_DOUBLE,
    INJECT_SINGLE,
    KEY_WORD_W,
    KIND_COLLISION,
    KIND_CROSSING,
    KIND_VICTIM,
    PKTS_MAX,
    SLOTS,
    SUBTABLES,
    BucketWord,
    Counts,
    Descriptor,
    FlowCounterTable,
    Record,
    CLEAN,
    CORRECTED,
    UNCORRECTABLE,
    secded_decode,
    secded_encode,
)
from gen_cases import KeySolver

WIDTHS = (FP_WORD_W, KEY_WORD_W, COUNT_WORD_W)


@pytest.fixture
def solver():
    return KeySolver()


@pytest.fixture
def rng():
    return random.Random(0x7E57)


def send(model, key, length=64, ts=0, flags=0x10):
    return model.process(Descriptor(key, length, ts, flags))


def where(record):
    return record.kind, record.sub, record.bucket, record.slot


# ============================================================================
# SEC-DED
# ============================================================================
def sample_words(width, rng, count):
    return [0, (1 << width) - 1] + [rng.getrandbits(width) for _ in range(count)]


@pytest.mark.parametrize("width", WIDTHS)
def test_secded_corrects_every_single_error(width, rng):
    for data in sample_words(width, rng, 6):
        word = secded_encode(data, width)
        assert secded_decode(word, width) == (data, CLEAN)
        for bit in range(width + 8):
            assert secded_decode(word ^ 1 << bit, width) == (data, CORRECTED), bit


@pytest.mark.parametrize("width", WIDTHS)
def test_secded_flags_every_double_error(width, rng):
    for data in sample_words(width, rng, 1):
        word = secded_encode(data, width)
        for first, second in itertools.combinations(range(width + 8), 2):
            _, status = secded_decode(word ^ 1 << first ^ 1 << second, width)
            assert status == UNCORRECTABLE, (first, second)


def test_secded_hand_worked():
    # Data bit 0 sits at position 3, so c[0], c[1] and the parity are set
    assert secded_encode(1, 102) == 1 | 0b11 << 102 | 1 << 109
    # Data bit 101 sits at position 109 (0b1101101), and its six set bits clear the parity
    assert secded_encode(1 << 101, 102) == 1 << 101 | 0b1101101 << 102


def test_secded_ignores_bits_above_the_code(rng):
    data = rng.getrandbits(FP_WORD_W)
    word = secded_encode(data, FP_WORD_W)
    assert secded_decode(word | 0x3FFFF << 110, FP_WORD_W) == (data, CLEAN)


def test_secded_syndrome_without_data_bit_is_uncorrectable(rng):
    # Syndrome 110 is beyond the last position (109) of a 102-bit word
    data = rng.getrandbits(FP_WORD_W)
    word = secded_encode(data, FP_WORD_W) ^ 0b1101110 << FP_WORD_W
    assert secded_decode(word, FP_WORD_W)[1] == UNCORRECTABLE


# ============================================================================
# Layouts
# ============================================================================
def test_record_layout():
    record = Record(KIND_VICTIM, 3, 0xA5, 2, 1, 2, 3, 4, 5, uncorr=1, pktx=0, bytex=1)
    word = record.pack()
    assert word >> 252 == 2
    assert word >> 250 & 3 == 3
    assert word >> 242 & 0xFF == 0xA5
    assert word >> 240 & 3 == 2
    assert word >> 237 & 7 == 0b101
    assert word >> 224 & 0x1FFF == 0
    assert word >> 120 & (1 << 104) - 1 == 1
    assert word >> 72 & (1 << 48) - 1 == 2
    assert word >> 40 & (1 << 32) - 1 == 3
    assert word >> 8 & (1 << 32) - 1 == 4
    assert word & 0xFF == 5
    assert Record.unpack(word) == record


def test_descriptor_and_bank_layouts():
    desc = Descriptor((1 << 104) - 2, 0x3FFF, 0x89ABCDEF, 0x5A)
    assert desc.pack() == ((1 << 104) - 2) << 54 | 0x3FFF << 40 | 0x89ABCDEF << 8 | 0x5A
    assert Descriptor.unpack(desc.pack()) == desc

    word = BucketWord((1, 2, 3, 0xFFFFFF), (1, 0, 1, 1), 2)
    assert word.pack() == 1 | 2 << 24 | 3 << 48 | 0xFFFFFF << 72 | 0b1101 << 96 | 2 << 100
    assert BucketWord.unpack(word.pack()) == word

    counts = Counts(BYTES_MAX, 7, 0x12345678, 0x81)
    assert counts.pack() == BYTES_MAX | 7 << 48 | 0x12345678 << 80 | 0x81 << 112


# ============================================================================
# Insert, lookup and eviction
# ============================================================================
def test_hand_worked_example():
    model = FlowCounterTable(pkt_thresh=2)
    key = 0x0A000001_C0A80001_1F90_0050_06
    assert model.hash(key) == (0x4BF858, [45, 108, 126, 195])

    assert send(model, key, 100, 0x1000, 0x02) == []
    records = send(model, key, 200, 0x1002, 0x10)

    # Crossing, subtable 0, bucket 45, slot 0, pktx; 300 bytes, 2 packets, flags SYN|ACK
    expected = 0x10B44000_0A000001C0A800011F90005006_00000000012C_00000002_00001002_12
    assert [record.pack() for record in records] == [expected]
    assert model.counter_values() == [2, 1, 1, 0, 0, 1, 0, 0, 0, 0]


def test_dleft_least_loaded_and_tie_rule(solver, rng):
    model = FlowCounterTable()
    home = {sub: 10 + sub for sub in range(SUBTABLES)}

    def bucket_set(shared):
        return {sub: home[sub] if sub in shared else 100 + rng.randrange(100) for sub in range(SUBTABLES)}

    # Each new flow shares the buckets already used, so it takes the next subtable
    for sub in range(SUBTABLES):
        send(model, solver.key(rng, buckets=bucket_set(range(sub + 1))))
        assert model.bucket_word(sub, home[sub]).valid == (1, 0, 0, 0)
    send(model, solver.key(rng, buckets=home))
    assert model.bucket_word(0, home[0]).valid == (1, 1, 0, 0)

    # Loads (2, 1, 1, 1): the tie between subtables 1 to 3 goes to subtable 1
    key = solver.key(rng, buckets=home)
    assert [probe.load for probe in model.probe(key)] == [2, 1, 1, 1]
    send(model, key)
    assert model.bucket_word(1, home[1]).valid == (1, 1, 0, 0)

    # Loads (2, 2, 1, 1): subtable 2
    send(model, solver.key(rng, buckets=home))
    assert [model.bucket_word(sub, home[sub]).load for sub in range(SUBTABLES)] == [2, 2, 2, 1]


def test_lowest_free_slot_and_victim_pointer(solver, rng):
    model = FlowCounterTable()
    buckets = {sub: 77 for sub in range(SUBTABLES)}
    keys = [solver.key(rng, buckets=buckets) for _ in range(SUBTABLES * SLOTS + 6)]

    for key in keys[: SUBTABLES * SLOTS]:
        assert send(model, key) == []
    assert [model.bucket_word(sub, 77).load for sub in range(SUBTABLES)] == [SLOTS] * SUBTABLES

    # Every eviction lands in subtable 0 because full buckets tie
    expected_victims = [keys[0], keys[4], keys[8], keys[12], keys[16], keys[17]]
    for index, key in enumerate(keys[SUBTABLES * SLOTS :]):
        records = send(model, key)
        assert [where(record) for record in records] == [(KIND_VICTIM, 0, 77, index % SLOTS)]
        assert records[0].key == expected_victims[index]
        assert model.bucket_word(0, 77).pointer == (index + 1) % SLOTS
    assert model.counters["EVICTIONS"] == 6
    assert model.counters["INSERTS"] == len(keys)


def test_hit_then_eviction_exports_updated_counters(solver, rng):
    model = FlowCounterTable()
    buckets = {sub: 5 for sub in range(SUBTABLES)}
    keys = [solver.key(rng, buckets=buckets) for _ in range(SUBTABLES * SLOTS + 1)]
    for key in keys[:-1]:
        send(model, key, 64, 1, 0x02)
    send(model, keys[0], 1000, 9, 0x11)
    records = send(model, keys[-1])
    assert records[0] == Record(KIND_VICTIM, 0, 5, 0, keys[0], 1064, 2, 9, 0x13)


def test_collision_and_fingerprint_in_two_subtables(solver, rng):
    model = FlowCounterTable(pkt_thresh=3)
    x = solver.key(rng, buckets={0: 1, 1: 2, 2: 3, 3: 4})
    send(model, x)
    send(model, solver.key(rng, buckets={0: 20, 1: 21, 2: 22, 3: 23}))
    fp, _ = model.hash(x)

    # W has X's fingerprint and X's subtable 1 bucket, and its subtable 0 bucket is loaded
    w = solver.key(rng, fp=fp, buckets={0: 20, 1: 2, 2: 30, 3: 40})
    assert send(model, w) == []
    assert model.bucket_word(1, 2).valid == (1, 0, 0, 0)

    # X matches the fingerprint in two subtables and hits in one: no collision
    assert send(model, x) == []
    records = send(model, x)
    assert [where(record) for record in records] == [(KIND_CROSSING, 0, 1, 0)]

    # V matches in both and hits in neither: one collision from the lower subtable
    v = solver.key(rng, fp=fp, buckets={0: 1, 1: 2, 2: 50, 3: 60})
    records = send(model, v, 300, 77, 0x04)
    assert records == [Record(KIND_COLLISION, 0, 1, 0, v, 300, 1, 77, 0x04)]
    assert model.counters["COLLISIONS"] == 1
    assert model.counters["HITS"] == 2
    assert model.counters["INSERTS"] == 3


# ============================================================================
# Saturation and thresholds
# ============================================================================
def preload(model, sub, bucket, slot, key, counts):
    fps = [0] * SLOTS
    valid = [0] * SLOTS
    fps[slot] = model.hash(key)[0]
    valid[slot] = 1
    model.write_words(
        sub,
        bucket,
        secded_encode(BucketWord(tuple(fps), tuple(valid), 0).pack(), FP_WORD_W),
        slot,
        secded_encode(key, KEY_WORD_W),
        secded_encode(counts.pack(), COUNT_WORD_W),
    )


def test_saturation_crosses_once(solver, rng):
    model = FlowCounterTable(pkt_thresh=PKTS_MAX, byte_thresh=BYTES_MAX - 10)
    key = solver.key(rng, buckets={2: 40})
    preload(model, 2, 40, 1, key, Counts(BYTES_MAX - 5000, PKTS_MAX - 2, 0, 0))

    assert send(model, key, 4000) == []
    records = send(model, key, 4000)
    assert [(record.pktx, record.bytex, record.pkts, record.bytes) for record in records] == [
        (1, 1, PKTS_MAX, BYTES_MAX)
    ]
    assert send(model, key, 4000) == []
    assert model.slot_contents(2, 40, 1)[1][:2] == (BYTES_MAX, PKTS_MAX)
    assert model.counters["CROSSINGS"] == 1


def test_zero_threshold_never_crosses(solver, rng):
    model = FlowCounterTable(pkt_thresh=0, byte_thresh=0)
    key = solver.key(rng)
    for _ in range(5):
        assert send(model, key, 16383) == []

    model = FlowCounterTable(pkt_thresh=1, byte_thresh=0)
    records = send(model, key, 16383)
    assert [(record.pktx, record.bytex) for record in records] == [(1, 0)]


def test_counters_wrap():
    model = FlowCounterTable()
    model.counters["DESCRIPTORS"] = (1 << 32) - 1
    send(model, 12345)
    assert model.counters["DESCRIPTORS"] == 0


# ============================================================================
# Error correction and injection
# ============================================================================
def test_single_error_corrected_and_rewritten_by_hit(solver, rng):
    model = FlowCounterTable()
    key = solver.key(rng)
    model.arm_injection(INJECT_SINGLE, BANK_KEY, 0)
    send(model, key)
    assert not model.injection_armed

    send(model, key)
    send(model, key)
    assert model.counters["HITS"] == 2
    assert model.counters["ECC_CORR"] == 1


def test_uncorrectable_fingerprint_reads_empty(solver, rng):
    model = FlowCounterTable()
    key = solver.key(rng, buckets={0: 3})
    model.arm_injection(INJECT_DOUBLE, BANK_FP, 0)
    send(model, key)

    # The bucket reads as empty, so the flow is inserted again into subtable 0 slot 0
    assert send(model, key) == []
    _, buckets = model.hash(key)
    assert model.bucket_word(0, 3).valid == (1, 0, 0, 0)
    assert [model.bucket_word(sub, buckets[sub]).load for sub in range(1, SUBTABLES)] == [0, 0, 0]
    assert model.counters["ECC_UNCORR"] == 1
    assert model.counters["INSERTS"] == 2
    assert model.counters["HITS"] == 0

    send(model, key)
    assert model.counters["HITS"] == 1
    assert model.counters["ECC_UNCORR"] == 1


def test_uncorrectable_count_on_lookup_rewrites(solver, rng):
    model = FlowCounterTable(pkt_thresh=1)
    key = solver.key(rng)
    model.arm_injection(INJECT_DOUBLE, BANK_COUNT, 0)
    send(model, key, 500, 1)

    # No collision, a new entry, counted as an insert with a crossing from zero
    records = send(model, key, 70, 2)
    assert [(record.kind, record.pkts, record.bytes) for record in records] == [(KIND_CROSSING, 1, 70)]
    assert model.counters["INSERTS"] == 2
    assert model.counters["HITS"] == 0
    assert model.counters["COLLISIONS"] == 0
    assert model.counters["ECC_UNCORR"] == 1


def test_uncorrectable_key_beside_a_hit_holds_the_flow_twice(solver, rng):
    model = FlowCounterTable(pkt_thresh=1, byte_thresh=1000)
    f = solver.key(rng, buckets={0: 10, 1: 20, 2: 30, 3: 40})
    h = solver.key(rng, buckets={0: 11, 1: 21, 2: 31, 3: 41})
    g = solver.key(rng, fp=model.hash(f)[0], buckets={0: 11, 1: 20, 2: 32, 3: 42})
    send(model, f, 100)
    send(model, h, 100)
    model.arm_injection(INJECT_DOUBLE, BANK_KEY, 1)
    assert [where(record) for record in send(model, g, 100)] == [(KIND_CROSSING, 1, 20, 0)]

    # G's slot is rewritten as a second entry of F
    records = send(model, f, 100)
    assert [(where(record), record.pkts) for record in records] == [((KIND_CROSSING, 1, 20, 0), 1)]
    assert (model.counters["HITS"], model.counters["INSERTS"]) == (1, 4)

    # Both entries cross BYTE_THRESH and only subtable 0 exports
    records = send(model, f, 1000)
    assert [(where(record), record.pkts, record.bytes) for record in records] == [((KIND_CROSSING, 0, 10, 0), 3, 1200)]
    assert model.slot_contents(1, 20, 0)[1].pkts == 2
    assert (model.counters["HITS"], model.counters["INSERTS"]) == (3, 4)
    assert model.counters["CROSSINGS"] == 5


def test_uncorrectable_victim(solver, rng):
    model = FlowCounterTable()
    buckets = {sub: 200 for sub in range(SUBTABLES)}
    keys = [solver.key(rng, buckets=buckets) for _ in range(SUBTABLES * SLOTS + 1)]
    model.arm_injection(INJECT_DOUBLE, BANK_KEY, 0)
    for key in keys[:-1]:
        send(model, key)

    records = send(model, keys[-1])
    assert records[0].uncorr == 1
    assert records[0].key == keys[0] ^ 0b11000
    assert model.counters["ECC_UNCORR"] == 1
    assert model.counters["EVICTIONS"] == 1


# ============================================================================
# Generated vectors
# ============================================================================
CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


def read_hex(name):
    lines = (CASES / name).read_text().splitlines()
    assert lines[0] == "// generated by model/gen_cases.py"
    return [int(line, 16) for line in lines if line and not line.startswith("//")]


@pytest.mark.parametrize("case", ("hazard", "saturate", "threshold_low", "threshold_high", "corrected"))
def test_vectors_replay(case):
    pkt_thresh, byte_thresh = read_hex(f"{case}_cfg.hex")
    model = FlowCounterTable(pkt_thresh, byte_thresh)

    if (CASES / f"{case}_preload.hex").exists():
        lines = read_hex(f"{case}_preload.hex")
        assert lines[-1] == (1 << 362) - 1
        for line in lines[:-1]:
            model.write_words(
                sub=line >> 360,
                slot=line >> 358 & 3,
                bucket=line >> 350 & 0xFF,
                fp_word=line >> 240 & (1 << 110) - 1,
                key_word=line >> 128 & (1 << 112) - 1,
                count_word=line & (1 << 128) - 1,
            )

    descriptors = read_hex(f"{case}_desc.hex")
    assert descriptors[-1] == (1 << 158) - 1
    model.run(Descriptor.unpack(word) for word in descriptors[:-1])

    records = read_hex(f"{case}_rec.hex")
    assert records[-1] == (1 << 256) - 1
    assert [record.pack() for record in model.records] == records[:-1]
    assert model.counter_values() == read_hex(f"{case}_cnt.hex")
