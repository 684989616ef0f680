import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import dvbt_tables as tables

HUNT = 0
CHECK = 1
SYNC = 2

BLOCK_MASK = (1 << 67) - 1
SYNC_WORDS = (tables.SYNC_WORD, tables.SYNC_WORD_INVERSE)

# compared groups: wake_mask bit, first and last s-index
GROUPS = (
    (0, 17, 22),
    (1, 25, 26),
    (2, 27, 29),
    (3, 30, 32),
    (4, 33, 35),
    (5, 36, 37),
    (6, 38, 39),
    (7, 40, 47),
)
COMPARE_BITS = sum(last - first + 1 for _, first, last in GROUPS)
CELL_GROUP = 7

GF_EXP = tables.GF_EXP
GF_LOG = tables.GF_LOG


def gf_multiply(left, right):
    if left == 0 or right == 0:
        return 0
    return GF_EXP[(GF_LOG[left] + GF_LOG[right]) % 127]


def gf_power(value, power):
    if value == 0:
        return 0
    return GF_EXP[(GF_LOG[value] * power) % 127]


def gf_alpha(power):
    return GF_EXP[power % 127]


def block_bit(block, index):
    """Bit s_index of a 67-bit block register, s67 in bit 0."""
    return (block >> (67 - index)) & 1


def compare_word(block):
    word = 0
    for _, first, last in GROUPS:
        for index in range(first, last + 1):
            word = (word << 1) | block_bit(block, index)
    return word


def group_mask(wake_mask, groups=range(8)):
    mask = 0
    for group, first, last in GROUPS:
        width = last - first + 1
        selected = group in groups and (wake_mask >> group) & 1
        mask = (mask << width) | (((1 << width) - 1) if selected else 0)
    return mask


CELL_MASK = group_mask(0xFF, groups=(CELL_GROUP,))
ALL_MASK = (1 << COMPARE_BITS) - 1


def bch_correct(block):
    """Corrects a 67-bit block as the decoder does: (block, corrected, failed)."""
    s1 = 0
    s3 = 0
    alpha3 = gf_alpha(3)
    for index in range(66, -1, -1):
        bit = (block >> index) & 1
        s1 = gf_multiply(s1, gf_alpha(1)) ^ bit
        s3 = gf_multiply(s3, alpha3) ^ bit
    if s1 == 0 and s3 == 0:
        return block, 0, False
    if s1 == 0:
        return block, 0, True

    cube = gf_multiply(gf_multiply(s1, s1), s1)
    quadratic = s3 ^ cube
    degree = 1 if quadratic == 0 else 2
    linear = gf_multiply(gf_multiply(s1, s1), gf_alpha(-66))
    quadratic = gf_multiply(quadratic, gf_alpha(-132))
    roots = 0
    corrected = block
    for position in range(66, -1, -1):
        if s1 ^ linear ^ quadratic == 0:
            corrected ^= 1 << position
            roots += 1
        linear = gf_multiply(linear, gf_alpha(1))
        quadratic = gf_multiply(quadratic, gf_alpha(2))
    if roots != degree:
        return block, 0, True
    return corrected, roots, False


class TpsDecoder:
    def __init__(self):
        self.block = 0
        self.state = HUNT
        self.position = 0
        self.expect = 0
        self.misses = 0
        self.sum = 0
        self.fields = 0
        self.frame = 0
        self.corrected = 0
        self.armed = [False, False]
        self.reference = [0, 0]
        self.pending_valid = [False, False]
        self.pending = [0, 0]
        self.events = {"valid": 0, "failed": 0, "wake": 0, "lost": 0}

    @property
    def tps_sync(self):
        return int(self.state == SYNC)

    @property
    def wake_pending(self):
        return int(self.pending_valid[0] or self.pending_valid[1])

    def stop(self):
        """run low."""
        self.state = HUNT
        self.misses = 0
        self.sum = 0
        self.forget()

    def forget(self):
        self.pending_valid = [False, False]

    def carrier(self, value, last, wake_mask=0xFF, lock_limit=4):
        """One tps_valid; returns True when it ended a symbol."""
        self.sum += value
        if not last:
            return False
        bit = 1 if self.sum < 0 else 0
        self.sum = 0
        self.bit(bit, wake_mask, lock_limit)
        return True

    def bit(self, bit, wake_mask=0xFF, lock_limit=4):
        self.block = ((self.block << 1) | (bit & 1)) & BLOCK_MASK
        word = self.block & 0xFFFF
        limit = max(1, lock_limit)

        if self.state == HUNT:
            if word in SYNC_WORDS:
                self.state = CHECK
                self.position = 16
                self.expect = word ^ 0xFFFF
            return

        self.position = (self.position + 1) % 68
        if self.state == CHECK:
            if self.position != 16:
                return
            if word == self.expect:
                self.state = SYNC
                self.expect ^= 0xFFFF
                self.misses = 0
            elif word in SYNC_WORDS:
                self.expect = word ^ 0xFFFF
            else:
                self.state = HUNT
            return

        if self.position == 16:
            if bin(word ^ self.expect).count("1") <= 2:
                self.misses = 0
            else:
                self.misses += 1
            self.expect ^= 0xFFFF
            if self.misses >= limit:
                self.events["lost"] += 1
                self.state = HUNT
                self.misses = 0
                self.forget()
        elif self.position == 67:
            self.decode(wake_mask)

    def decode(self, wake_mask):
        block, corrected, failed = bch_correct(self.block)
        if failed:
            self.events["failed"] += 1
            return
        self.block = block
        self.events["valid"] += 1
        self.fields = (block >> 14) & ((1 << 37) - 1)
        self.frame = (block_bit(block, 23) << 1) | block_bit(block, 24)
        self.corrected = corrected
        self.compare(compare_word(block), self.frame & 1, wake_mask)

    def compare(self, word, channel, wake_mask):
        mask = group_mask(wake_mask)
        other = 1 - channel
        keep = self.reference[channel] & mask
        if not self.armed[channel]:
            self.reference[channel] = word
            self.armed[channel] = True
            self.pending_valid[channel] = False
        elif (word ^ self.reference[channel]) & mask == 0:
            self.pending_valid[channel] = False
            self.reference[channel] = keep | (word & ~mask & ALL_MASK)
        elif self.pending_valid[channel] and (word ^ self.pending[channel]) & mask == 0:
            self.events["wake"] += 1
            self.reference[channel] = word
            self.reference[other] = (self.reference[other] & CELL_MASK) | (word & ~CELL_MASK & ALL_MASK)
            self.pending_valid = [False, False]
        else:
            self.pending[channel] = word
            self.pending_valid[channel] = True
            self.reference[channel] = keep | (word & ~mask & ALL_MASK)

    def take_events(self):
        events = dict(self.events)
        for name in self.events:
            self.events[name] = 0
        return events


def block_register(bits):
    """67-bit register value of a block s0..s67 (s0 dropped)."""
    value = 0
    for bit in bits[1:68]:
        value = (value << 1) | int(bit)
    return value


def self_check():
    import numpy as np

    rng = np.random.default_rng(7)
    for trial in range(200):
        fields = {"cell_id": int(rng.integers(256)), "guard": int(rng.integers(4)),
                  "code_rate_hp": int(rng.integers(5))}
        bits = tables.encode_tps(trial, fields)
        clean = block_register(bits)
        assert bch_correct(clean) == (clean, 0, False)
        errors = int(rng.integers(1, 4))
        damaged = clean
        for position in rng.choice(67, size=errors, replace=False):
            damaged ^= 1 << int(position)
        block, count, failed = bch_correct(damaged)
        word = [(damaged >> (66 - index)) & 1 for index in range(67)]
        reference, reference_count, reference_failed = tables.bch_decode(word)
        if errors <= 2:
            assert block == clean and count == errors and not failed
        assert failed == reference_failed
        if not failed:
            assert [(block >> (66 - index)) & 1 for index in range(67)] == reference
            assert count == reference_count
    return True


if __name__ == "__main__":
    self_check()
    print("tps_decoder: self-check passed")
