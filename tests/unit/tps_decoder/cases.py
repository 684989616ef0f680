import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))

from model import dvbt_tables as tables
from model.tps_decoder import TpsDecoder

OP_TEST_BIT = 1
OP_CARRIER = 2
OP_CONFIG = 3
OP_RUN = 4
OP_TEST_ENABLE = 5
OP_CHECK = 6
OP_RESET = 7
OP_END = 15


class Stream:
    def __init__(self):
        self.model = TpsDecoder()
        self.ops = []
        self.expected = []
        self.wake_mask = 0xFF
        self.lock_limit = 4
        self.run = 1
        self.test_enable = 1
        self.carriers = 17
        self.rng = np.random.default_rng(3)
        self.config(0xFF, 4)
        self.set_run(1)
        self.set_test_enable(1)

    def config(self, wake_mask, lock_limit):
        self.wake_mask = wake_mask
        self.lock_limit = lock_limit
        self.ops.append((OP_CONFIG << 28) | (lock_limit << 8) | wake_mask)

    def set_run(self, value):
        self.run = value
        self.ops.append((OP_RUN << 28) | value)
        if not value:
            self.model.stop()
        self.check()

    def set_test_enable(self, value):
        self.test_enable = value
        self.ops.append((OP_TEST_ENABLE << 28) | value)

    def totals(self):
        """Strobes counted so far: valid, failed, wake, lost."""
        sums = [0, 0, 0, 0]
        for status in self.expected[0::3]:
            for index, shift in enumerate((20, 16, 12, 8)):
                sums[index] += (status >> shift) & 0xF
        return sums

    def reset(self):
        self.model = TpsDecoder()
        self.ops.append(OP_RESET << 28)
        self.check()

    def check(self):
        model = self.model
        events = model.take_events()
        self.ops.append(OP_CHECK << 28)
        status = (events["valid"] << 20) | (events["failed"] << 16) | (events["wake"] << 12) | (events["lost"] << 8)
        status |= (model.tps_sync << 5) | (model.wake_pending << 4) | (model.frame << 2) | model.corrected
        self.expected += [status, model.fields >> 32, model.fields & 0xFFFFFFFF]

    def bit(self, value):
        if self.test_enable:
            self.ops.append((OP_TEST_BIT << 28) | value)
            if self.run:
                self.model.bit(value, self.wake_mask, self.lock_limit)
        else:
            self.symbol(value)
        self.check()

    def symbol(self, value):
        """TPS products of one symbol whose sum has the sign of the bit, with noise."""
        sign = -1 if value else 1
        values = []
        for index in range(self.carriers):
            amplitude = int(self.rng.integers(1 << 18, 1 << 22))
            if self.rng.random() < 0.2:
                amplitude = -amplitude // 2
            values.append(sign * amplitude)
        values[-1] = int(np.clip(values[-1], -(1 << 23), (1 << 23) - 1))
        for index, number in enumerate(values):
            last = index == len(values) - 1
            self.ops.append((OP_CARRIER << 28) | (int(last) << 24) | (number & 0xFFFFFF))
            if self.run:
                self.model.carrier(number, last, self.wake_mask, self.lock_limit)

    def block(self, frame, fields, errors=(), drop=0):
        bits = tables.encode_tps(frame, fields)
        for position in errors:
            bits[position] ^= 1
        for value in bits[drop:]:
            self.bit(int(value))

    def noise(self, count):
        for value in self.rng.integers(0, 2, size=count):
            self.bit(int(value))


def build():
    stream = Stream()
    base = {"constellation": 2, "code_rate_hp": 2, "guard": 0, "mode": 0, "cell_id": 0x5A}

    # hunt from a random phase, lock, clean blocks
    stream.noise(29)
    frame = 0
    for count in range(6):
        stream.block(frame, base)
        frame += 1
    assert stream.model.tps_sync and stream.totals() == [5, 0, 0, 0]

    # one, two and three bit errors
    stream.block(frame, base, errors=(30,))
    frame += 1
    stream.block(frame, base, errors=(20, 60))
    frame += 1
    stream.block(frame, base, errors=(5, 40, 55))
    frame += 1
    stream.block(frame, base, errors=(25, 26, 27))
    frame += 1
    assert stream.totals()[:2] == [7, 2]

    # a constellation change, confirmed two frames later
    changed = dict(base, constellation=1)
    for count in range(5):
        stream.block(frame, changed)
        frame += 1
        assert stream.totals()[2] == (1 if count >= 2 else 0)
        assert stream.model.wake_pending == (1 if count < 2 else 0)

    # a change that reverts before its confirmation
    stream.block(frame, dict(changed, code_rate_hp=4))
    frame += 1
    assert stream.model.wake_pending
    for count in range(4):
        stream.block(frame, changed)
        frame += 1
    assert stream.totals()[2] == 1 and not stream.model.wake_pending

    # cell identifier high byte, carried in frames 1 and 3 only
    cell = dict(changed, cell_id=0x5A)
    for count in range(6):
        high = 0x3C if frame % 2 == 0 else 0x5A
        stream.block(frame, dict(cell, cell_id=high))
        frame += 1
    assert stream.totals()[2] == 2

    # guard change with its group masked, then the mask restored
    stream.config(0xFF & ~(1 << 5), 4)
    guarded = dict(cell, cell_id=0x3C, guard=2)
    for count in range(4):
        high = 0x3C if frame % 2 == 0 else 0x5A
        stream.block(frame, dict(guarded, cell_id=high))
        frame += 1
    stream.config(0xFF, 4)
    for count in range(4):
        high = 0x3C if frame % 2 == 0 else 0x5A
        stream.block(frame, dict(guarded, cell_id=high))
        frame += 1
    assert stream.totals()[2] == 2

    # sync words missed until the loss, then reacquisition with new fields, which wake once confirmed
    stream.config(0xFF, 2)
    stream.block(frame, guarded, errors=(1, 2, 3))
    frame += 1
    stream.block(frame, guarded, errors=(4, 8, 12))
    frame += 1
    stream.noise(40)
    assert stream.totals()[3] == 1 and not stream.model.tps_sync
    fresh = dict(guarded, mode=1, cell_id=0x11)
    for count in range(5):
        stream.block(frame, fresh)
        frame += 1
    assert stream.model.tps_sync and stream.totals()[2] == 3

    # a slip of one bit loses sync at lock_limit 0 (taken as 1)
    stream.config(0xFF, 0)
    stream.block(frame, fresh, drop=1)
    frame += 1
    for count in range(4):
        stream.block(frame, fresh)
        frame += 1

    # products from the pilot engine
    stream.config(0xFF, 4)
    stream.set_test_enable(0)
    for count in range(3):
        stream.block(frame, dict(fresh, code_rate_lp=3))
        frame += 1
    stream.set_test_enable(1)
    assert stream.totals()[2:] == [4, 2]

    # a reset in the middle of a block, then hunting again
    bits = tables.encode_tps(frame, fresh)
    for value in bits[:40]:
        stream.bit(int(value))
    stream.reset()
    for value in bits[40:]:
        stream.bit(int(value))
    frame += 1
    for count in range(3):
        stream.block(frame, fresh)
        frame += 1

    # run low mid-block, then restart
    stream.block(frame, fresh, drop=0)
    frame += 1
    stream.bit(0)
    stream.set_run(0)
    stream.bit(1)
    stream.set_run(1)
    stream.noise(11)
    for count in range(4):
        stream.block(frame, dict(fresh, hierarchy=1))
        frame += 1

    stream.ops.append(OP_END << 28)
    return stream


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    stream = build()
    with open(os.path.join(arguments.out, "stimulus.hex"), "w") as out:
        out.writelines("%08x\n" % op for op in stream.ops)
    with open(os.path.join(arguments.out, "expected.hex"), "w") as out:
        out.writelines("%08x\n" % word for word in stream.expected)
    checks = len(stream.expected) // 3
    print("tps_decoder cases: %d operations, %d checks" % (len(stream.ops), checks))


if __name__ == "__main__":
    main()
