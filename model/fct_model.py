# ============================================================================
# fct_model.py
# Transaction-level reference model of the flow counter table
# ============================================================================

"""Reference model of the flow counter table at the level of descriptors.

Descriptors are processed one at a time in arrival order. The hardware
forwards every in-flight update, so this order gives the exact records and
counters at any spacing. Cycle timing, FIFO and descriptor drops (EXP_DROP
and DESC_DROP stay zero), resets and MBIST are not modelled.
"""

from typing import NamedTuple

import hash_rows

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------
SUBTABLES = 4
BUCKETS = 256
SLOTS = 4

KEY_W = 104
LEN_W = 14
TS_W = 32
FLAGS_W = 8
FP_W = 24
BUCKET_W = 8
SLOT_W = 2

BYTES_W = 48
PKTS_W = 32
BYTES_MAX = (1 << BYTES_W) - 1
PKTS_MAX = (1 << PKTS_W) - 1
COUNTER_MASK = (1 << 32) - 1

FP_WORD_W = SLOTS * FP_W + SLOTS + SLOT_W
KEY_WORD_W = KEY_W
COUNT_WORD_W = BYTES_W + PKTS_W + TS_W + FLAGS_W
CHECK_W = 8
BANK_W = 128

DESCRIPTOR_W = KEY_W + LEN_W + TS_W + FLAGS_W
RECORD_W = 256

# ----------------------------------------------------------------------------
# Encodings
# ----------------------------------------------------------------------------
KIND_CROSSING = 1
KIND_VICTIM = 2
KIND_COLLISION = 3

BANK_FP = 0
BANK_KEY = 1
BANK_COUNT = 2

INJECT_NONE = 0
INJECT_SINGLE = 1
INJECT_DOUBLE = 2

CLEAN = "clean"
CORRECTED = "corrected"
UNCORRECTABLE = "uncorrectable"

COUNTER_NAMES = (
    "DESCRIPTORS",
    "HITS",
    "INSERTS",
    "EVICTIONS",
    "COLLISIONS",
    "CROSSINGS",
    "EXP_DROP",
    "DESC_DROP",
    "ECC_CORR",
    "ECC_UNCORR",
)
COUNTER_ADDRESSES = {name: 0x040 + 4 * index for index, name in enumerate(COUNTER_NAMES)}


def mask(width):
    return (1 << width) - 1


# ============================================================================
# SEC-DED code
# ============================================================================
class SecDed:
    """Extended Hamming code with 7 check bits and overall parity."""

    def __init__(self, width):
        if not 1 <= width <= 120:
            raise ValueError(f"no 7-bit Hamming code for {width} data bits")
        self.width = width
        self.positions = []
        position = 3
        while len(self.positions) < width:
            if position & (position - 1):
                self.positions.append(position)
            position += 1
        self.check_masks = [
            sum(1 << bit for bit, place in enumerate(self.positions) if place >> k & 1)
            for k in range(7)
        ]
        self.bit_at = {place: bit for bit, place in enumerate(self.positions)}

    def checks(self, data):
        return sum(((data & m).bit_count() & 1) << k for k, m in enumerate(self.check_masks))

    def encode(self, data):
        data &= mask(self.width)
        check = self.checks(data)
        parity = (data.bit_count() + check.bit_count()) & 1
        return data | check << self.width | parity << (self.width + 7)

    def decode(self, word):
        """Return (data, status) for a stored word; bits above the code are ignored."""
        word &= mask(self.width + CHECK_W)
        data = word & mask(self.width)
        syndrome = (word >> self.width & 0x7F) ^ self.checks(data)
        overall = word.bit_count() & 1

        if not overall:
            return data, CLEAN if syndrome == 0 else UNCORRECTABLE
        if syndrome & (syndrome - 1) == 0:
            return data, CORRECTED
        bit = self.bit_at.get(syndrome)
        if bit is None:
            return data, UNCORRECTABLE
        return data ^ 1 << bit, CORRECTED


_CODES = {}


def code(width):
    if width not in _CODES:
        _CODES[width] = SecDed(width)
    return _CODES[width]


def secded_encode(data, width):
    return code(width).encode(data)


def secded_decode(word, width):
    return code(width).decode(word)


def inject(word, kind):
    if kind == INJECT_SINGLE:
        return word ^ 1 << 3
    if kind == INJECT_DOUBLE:
        return word ^ (1 << 3 | 1 << 4)
    return word


# ============================================================================
# Bank words
# ============================================================================
class BucketWord(NamedTuple):
    fps: tuple
    valid: tuple
    pointer: int

    @classmethod
    def empty(cls):
        return cls((0,) * SLOTS, (0,) * SLOTS, 0)

    @classmethod
    def unpack(cls, data):
        fps = tuple(data >> (FP_W * s) & mask(FP_W) for s in range(SLOTS))
        valid = tuple(data >> (SLOTS * FP_W + s) & 1 for s in range(SLOTS))
        pointer = data >> (SLOTS * FP_W + SLOTS) & mask(SLOT_W)
        return cls(fps, valid, pointer)

    def pack(self):
        data = 0
        for s in range(SLOTS):
            data |= (self.fps[s] & mask(FP_W)) << (FP_W * s)
            data |= (self.valid[s] & 1) << (SLOTS * FP_W + s)
        return data | (self.pointer & mask(SLOT_W)) << (SLOTS * FP_W + SLOTS)

    @property
    def load(self):
        return sum(self.valid)

    def with_slot(self, slot, fp, pointer):
        fps = list(self.fps)
        valid = list(self.valid)
        fps[slot] = fp
        valid[slot] = 1
        return BucketWord(tuple(fps), tuple(valid), pointer)


class Counts(NamedTuple):
    bytes: int
    pkts: int
    seen: int
    flags: int

    @classmethod
    def unpack(cls, data):
        return cls(
            data & mask(BYTES_W),
            data >> 48 & mask(PKTS_W),
            data >> 80 & mask(TS_W),
            data >> 112 & mask(FLAGS_W),
        )

    def pack(self):
        return (
            (self.bytes & mask(BYTES_W))
            | (self.pkts & mask(PKTS_W)) << 48
            | (self.seen & mask(TS_W)) << 80
            | (self.flags & mask(FLAGS_W)) << 112
        )


# ============================================================================
# Descriptors and records
# ============================================================================
class Descriptor(NamedTuple):
    key: int
    length: int
    ts: int
    flags: int

    def pack(self):
        return (
            (self.key & mask(KEY_W)) << 54
            | (self.length & mask(LEN_W)) << 40
            | (self.ts & mask(TS_W)) << 8
            | (self.flags & mask(FLAGS_W))
        )

    @classmethod
    def unpack(cls, word):
        return cls(word >> 54 & mask(KEY_W), word >> 40 & mask(LEN_W), word >> 8 & mask(TS_W), word & mask(FLAGS_W))


class Record(NamedTuple):
    kind: int
    sub: int
    bucket: int
    slot: int
    key: int
    bytes: int
    pkts: int
    seen: int
    flags: int
    uncorr: int = 0
    pktx: int = 0
    bytex: int = 0

    def pack(self):
        return (
            self.kind << 252
            | self.sub << 250
            | self.bucket << 242
            | self.slot << 240
            | self.uncorr << 239
            | self.pktx << 238
            | self.bytex << 237
            | (self.key & mask(KEY_W)) << 120
            | (self.bytes & mask(BYTES_W)) << 72
            | (self.pkts & mask(PKTS_W)) << 40
            | (self.seen & mask(TS_W)) << 8
            | (self.flags & mask(FLAGS_W))
        )

    @classmethod
    def unpack(cls, word):
        return cls(
            kind=word >> 252 & 0xF,
            sub=word >> 250 & 0x3,
            bucket=word >> 242 & 0xFF,
            slot=word >> 240 & 0x3,
            key=word >> 120 & mask(KEY_W),
            bytes=word >> 72 & mask(BYTES_W),
            pkts=word >> 40 & mask(PKTS_W),
            seen=word >> 8 & mask(TS_W),
            flags=word & mask(FLAGS_W),
            uncorr=word >> 239 & 1,
            pktx=word >> 238 & 1,
            bytex=word >> 237 & 1,
        )


# ============================================================================
# Table
# ============================================================================
class Subtable:
    def __init__(self):
        self.fp_bank = [0] * BUCKETS
        self.key_bank = [[0] * BUCKETS for _ in range(SLOTS)]
        self.count_bank = [[0] * BUCKETS for _ in range(SLOTS)]
        self.written = [False] * BUCKETS


class Probe(NamedTuple):
    bucket: int
    load: int
    match: object


class FlowCounterTable:
    def __init__(self, pkt_thresh=0, byte_thresh=0):
        self.rows = hash_rows.hash_rows()
        self.subtables = [Subtable() for _ in range(SUBTABLES)]
        self.pkt_thresh = pkt_thresh & mask(PKTS_W)
        self.byte_thresh = byte_thresh & mask(BYTES_W)
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)
        self.records = []
        self.injection = None

    # ------------------------------------------------------------------------
    # Configuration and state access
    # ------------------------------------------------------------------------
    def hash(self, key):
        fp = hash_rows.fingerprint(key, self.rows)
        buckets = [hash_rows.bucket(key, sub, self.rows) for sub in range(SUBTABLES)]
        return fp, buckets

    def arm_injection(self, kind, bank, sub):
        self.injection = (kind, bank, sub) if kind != INJECT_NONE else None

    @property
    def injection_armed(self):
        return self.injection is not None

    def clear_counters(self):
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)

    def counter_values(self):
        return [self.counters[name] for name in COUNTER_NAMES]

    def write_words(self, sub, bucket, fp_word=None, slot=None, key_word=None, count_word=None):
        """Store raw code words, as a testbench preload of the banks would."""
        table = self.subtables[sub]
        if fp_word is not None:
            table.fp_bank[bucket] = fp_word
            table.written[bucket] = True
        if key_word is not None:
            table.key_bank[slot][bucket] = key_word
        if count_word is not None:
            table.count_bank[slot][bucket] = count_word

    def bank_words(self, sub, bucket, slot):
        table = self.subtables[sub]
        return table.fp_bank[bucket], table.key_bank[slot][bucket], table.count_bank[slot][bucket]

    def bucket_word(self, sub, bucket):
        return self._read_bucket(sub, bucket, count=False)

    def slot_contents(self, sub, bucket, slot):
        key, _ = self._read_word(sub, BANK_KEY, slot, bucket, count=False)
        counts, _ = self._read_word(sub, BANK_COUNT, slot, bucket, count=False)
        return key, Counts.unpack(counts)

    def probe(self, key):
        """Loads and fingerprint matches of a key's buckets, with no side effect."""
        fp, buckets = self.hash(key)
        result = []
        for sub in range(SUBTABLES):
            word = self._read_bucket(sub, buckets[sub], count=False)
            result.append(Probe(buckets[sub], word.load, self._match(word, fp)))
        return result

    # ------------------------------------------------------------------------
    # Bank access
    # ------------------------------------------------------------------------
    def _count(self, name, amount=1):
        self.counters[name] = (self.counters[name] + amount) & COUNTER_MASK

    def _count_ecc(self, status):
        if status == CORRECTED:
            self._count("ECC_CORR")
        elif status == UNCORRECTABLE:
            self._count("ECC_UNCORR")

    def _read_bucket(self, sub, bucket, count=True):
        table = self.subtables[sub]
        if not table.written[bucket]:
            return BucketWord.empty()
        data, status = secded_decode(table.fp_bank[bucket], FP_WORD_W)
        if count:
            self._count_ecc(status)
        if status == UNCORRECTABLE:
            return BucketWord.empty()
        return BucketWord.unpack(data)

    def _read_word(self, sub, bank, slot, bucket, count=True):
        table = self.subtables[sub]
        if bank == BANK_KEY:
            data, status = secded_decode(table.key_bank[slot][bucket], KEY_WORD_W)
        else:
            data, status = secded_decode(table.count_bank[slot][bucket], COUNT_WORD_W)
        if count:
            self._count_ecc(status)
        return data, status

    def _encode(self, sub, bank, data, width):
        word = secded_encode(data, width)
        if self.injection and self.injection[1:] == (bank, sub):
            word = inject(word, self.injection[0])
            self.injection = None
        return word

    def _write_bucket(self, sub, bucket, word):
        table = self.subtables[sub]
        table.fp_bank[bucket] = self._encode(sub, BANK_FP, word.pack(), FP_WORD_W)
        table.written[bucket] = True

    def _write_slot(self, sub, bucket, slot, key, counts):
        table = self.subtables[sub]
        table.key_bank[slot][bucket] = self._encode(sub, BANK_KEY, key, KEY_WORD_W)
        table.count_bank[slot][bucket] = self._encode(sub, BANK_COUNT, counts.pack(), COUNT_WORD_W)

    @staticmethod
    def _match(word, fp):
        for slot in range(SLOTS):
            if word.valid[slot] and word.fps[slot] == fp:
                return slot
        return None

    # ------------------------------------------------------------------------
    # Threshold crossing
    # ------------------------------------------------------------------------
    def _crossing(self, sub, bucket, slot, key, old, new):
        pktx = old.pkts < self.pkt_thresh <= new.pkts
        bytex = old.bytes < self.byte_thresh <= new.bytes
        if not (pktx or bytex):
            return None
        return Record(KIND_CROSSING, sub, bucket, slot, key, *new, pktx=int(pktx), bytex=int(bytex))

    @staticmethod
    def _new_entry(desc):
        return Counts(desc.length, 1, desc.ts, desc.flags)

    # ------------------------------------------------------------------------
    # Descriptor
    # ------------------------------------------------------------------------
    def process(self, desc):
        """Apply one descriptor and return its records (at most two) in order."""
        self._count("DESCRIPTORS")
        fp, buckets = self.hash(desc.key)
        words = [self._read_bucket(sub, buckets[sub]) for sub in range(SUBTABLES)]
        matches = [(sub, self._match(words[sub], fp)) for sub in range(SUBTABLES)]
        matches = [(sub, slot) for sub, slot in matches if slot is not None]

        if matches:
            records = self._lookup(desc, buckets, matches)
        else:
            records = self._insert(desc, fp, buckets, words)

        records = [record for record in records if record is not None]
        for record in records:
            if record.kind == KIND_CROSSING:
                self._count("CROSSINGS")
        self.records.extend(records)
        return records

    def run(self, descriptors):
        records = []
        for desc in descriptors:
            records.extend(self.process(desc))
        return records

    def _lookup(self, desc, buckets, matches):
        crossings = []
        key_matched = False

        for sub, slot in matches:
            bucket = buckets[sub]
            key, key_status = self._read_word(sub, BANK_KEY, slot, bucket)
            data, count_status = self._read_word(sub, BANK_COUNT, slot, bucket)

            # Uncorrectable record words are replaced by a new entry of this flow
            if UNCORRECTABLE in (key_status, count_status):
                old = Counts(0, 0, 0, 0)
                new = self._new_entry(desc)
                self._count("INSERTS")
            elif key == desc.key:
                old = Counts.unpack(data)
                new = Counts(
                    min(old.bytes + desc.length, BYTES_MAX),
                    min(old.pkts + 1, PKTS_MAX),
                    desc.ts,
                    old.flags | desc.flags,
                )
                self._count("HITS")
            else:
                continue

            key_matched = True
            self._write_slot(sub, bucket, slot, desc.key, new)
            crossings.append(self._crossing(sub, bucket, slot, desc.key, old, new))

        if not key_matched:
            sub, slot = matches[0]
            self._count("COLLISIONS")
            return [Record(KIND_COLLISION, sub, buckets[sub], slot, desc.key, *self._new_entry(desc))]

        # A flow sits in one slot, so more than one crossing needs corrupted words
        return [next((record for record in crossings if record), None)]

    def _insert(self, desc, fp, buckets, words):
        loads = [word.load for word in words]
        sub = loads.index(min(loads))
        bucket = buckets[sub]
        word = words[sub]
        records = []

        if word.load < SLOTS:
            slot = word.valid.index(0)
            pointer = word.pointer
        else:
            slot = word.pointer
            pointer = (slot + 1) % SLOTS
            key, key_status = self._read_word(sub, BANK_KEY, slot, bucket)
            data, count_status = self._read_word(sub, BANK_COUNT, slot, bucket)
            uncorr = int(UNCORRECTABLE in (key_status, count_status))
            records.append(Record(KIND_VICTIM, sub, bucket, slot, key, *Counts.unpack(data), uncorr=uncorr))
            self._count("EVICTIONS")

        new = self._new_entry(desc)
        self._write_bucket(sub, bucket, word.with_slot(slot, fp, pointer))
        self._write_slot(sub, bucket, slot, desc.key, new)
        self._count("INSERTS")
        records.append(self._crossing(sub, bucket, slot, desc.key, Counts(0, 0, 0, 0), new))
        return records
