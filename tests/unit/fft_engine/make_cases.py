#!/usr/bin/env python3
import argparse
import os
import re
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import fft_engine  # noqa: E402
import fft_levels  # noqa: E402


def symbol_stream(mode_8k, guard, levels, generator):
    """Samples of DVB-T-like symbols with their guard intervals, one symbol per entry of levels."""
    n = fft_engine.size(mode_8k)
    length = fft_engine.guard_samples(mode_8k, guard)
    parts = []
    for level in levels:
        if level == "tone":
            phase = 2.0 * np.pi * 37.25 * np.arange(n) / n
            samples_i = np.round(2047.0 * np.cos(phase)).astype(np.int64)
            samples_q = np.round(2047.0 * np.sin(phase)).astype(np.int64)
        else:
            samples_i, samples_q = fft_levels.ofdm_symbol(mode_8k, 2.0 ** level, generator)
        parts.append(np.stack([samples_i[n - length:], samples_q[n - length:]]))
        parts.append(np.stack([samples_i, samples_q]))
    return np.concatenate(parts, axis=1)


class Case:
    def __init__(self, name, mode_8k, guard, samples, first_count, generator):
        self.name = name
        self.mode_8k = mode_8k
        self.guard = guard
        self.samples = samples
        count = samples.shape[1]
        self.counts = (first_count + np.arange(count)) % 65536
        self.gaps = generator.integers(10, 14, count)
        self.flags = np.zeros(count, dtype=np.int64)
        self.deltas = np.zeros(count, dtype=np.int64)
        self.starts = np.zeros(count, dtype=np.int64)
        self.moves = []
        self.loads = []
        self.stops = []
        self.held = -1
        self.late = -1

    def load(self, sample, start):
        self.flags[sample] |= 1 << 44
        self.starts[sample] = start
        self.loads.append((sample, start))

    def restart(self, sample):
        self.flags[sample] |= 1 << 45
        self.stops.append(sample)

    def run_low(self, sample, high):
        self.flags[sample] |= 1 << 57
        self.flags[high] |= 1 << 58
        self.stops.append(sample)

    def move(self, after, delta, same_cycle):
        """timing_move after sample `after`, in its cycle or in a gap before the next sample."""
        sample = after if same_cycle else after + 1
        assert not self.flags[sample] & (3 << 46), "one move a sample"
        if same_cycle:
            self.flags[after] |= 1 << 47
            self.deltas[after] = delta & 15
        else:
            self.flags[after + 1] |= 1 << 46
            self.deltas[after + 1] = delta & 15
        self.moves.append((after, delta))

    def hold(self, rise, fall):
        self.flags[rise] |= 1 << 52
        self.flags[fall] |= 1 << 53

    def prune(self, sample, level):
        self.flags[sample] |= 1 << (59 if level else 60)

    def pruned(self, start):
        """prune as the transform of the window at start takes it, shortly after the window's last sample."""
        end = start + fft_engine.size(self.mode_8k)
        changes = np.nonzero(self.flags & (3 << 59))[0]
        assert not np.any(np.abs(changes - end) < 100), "prune changes too close to a transform start"
        level = False
        for sample in changes[changes < end]:
            level = bool(self.flags[sample] & (1 << 59))
        return level

    def write(self, folder, windows):
        os.makedirs(folder, exist_ok=True)
        n = fft_engine.size(self.mode_8k)
        with open(os.path.join(folder, "samples.hex"), "w") as handle:
            for index in range(self.samples.shape[1]):
                word = int(self.samples[0, index]) & 0xFFF
                word |= (int(self.samples[1, index]) & 0xFFF) << 12
                word |= int(self.counts[index]) << 24
                word |= int(self.gaps[index]) << 40
                word |= int(self.flags[index])
                word |= int(self.deltas[index]) << 48
                word |= int(self.mode_8k) << 54
                word |= self.guard << 55
                word |= int(self.starts[index]) << 64
                handle.write(f"{word:020x}\n")
        with open(os.path.join(folder, "buffers.hex"), "w") as handle:
            for start, move in windows:
                handle.write(f"{int(self.mode_8k) << 4 | (move & 15):02x}\n")
        with open(os.path.join(folder, "bins.hex"), "w") as handle:
            for start, _ in windows:
                samples_i = self.samples[0, start:start + n]
                samples_q = self.samples[1, start:start + n]
                if self.pruned(start):
                    re, im = fft_engine.check_prune(samples_i, samples_q, self.mode_8k)
                else:
                    re, im = fft_engine.transform(samples_i, samples_q, self.mode_8k)
                for value_re, value_im in zip(re, im):
                    handle.write(f"{(int(value_re) & 0xFFFF) << 16 | (int(value_im) & 0xFFFF):08x}\n")
        with open(os.path.join(folder, "case.args"), "w") as handle:
            handle.write(f"+samples={self.samples.shape[1]} +buffers={len(windows)} +held={self.held} +late={self.late} +size={n}\n")
        return windows


def case_windows(case):
    return fft_engine.windows(case.counts, case.mode_8k, case.guard, case.loads, case.moves, case.stops)


def skip(windows, index):
    """The window at index is skipped, and its move counts towards the next one."""
    start, move = windows[index + 1]
    total = fft_engine.limit_move(windows[index][1] + move)
    return windows[:index] + [(start, total)] + windows[index + 2:]


def short_2k(generator):
    """Six 2K windows at guard 1/16 with moves of every kind, saturating symbols and a rot_count wrap."""
    levels = [8.0, 9.0, 10.5, "tone", 9.5, 8.5, 9.0]
    samples = symbol_stream(False, 1, levels, generator)
    lead = 90
    samples = np.concatenate([generator.integers(-300, 300, (2, lead)), samples], axis=1)
    case = Case("short_2k", False, 1, samples, 65536 - 3000, generator)
    first = lead + 128 + 3
    start = int(case.counts[first])
    case.load(20, start)
    case.move(40, 5, False)

    def window(index):
        return case_windows(case)[index][0]

    nominal = 2048 + 128
    case.move(window(0) + 300, 3, False)
    case.move(window(1), 2, True)
    case.move(window(1) + 2100, -5, True)
    case.move(window(2) + 1000, 6, False)
    case.move(window(2) + 1500, 5, True)
    case.move(window(3) + 2100, -8, False)
    case.move(window(4) + nominal - 6, -8, False)
    return case, case_windows(case)


def long_8k(generator):
    """One 8K window at guard 1/32."""
    samples = symbol_stream(True, 0, [9.0], generator)
    lead = 40
    samples = np.concatenate([generator.integers(-300, 300, (2, lead)), samples], axis=1)
    case = Case("long_8k", True, 0, samples, 1234, generator)
    first = lead + 256
    case.load(5, int(case.counts[first]))
    windows = case_windows(case)
    return case, windows


def hold_2k(generator):
    """2K windows with FFT_HOLD raised after the transform of window 1 and dropped during window 4."""
    samples = symbol_stream(False, 0, [9.0, 8.5, 9.0, 8.0, 9.0, 8.5, 9.0], generator)
    case = Case("hold_2k", False, 0, samples, 500, generator)
    first = 64
    case.load(3, int(case.counts[first]))
    windows = case_windows(case)
    case.hold(windows[2][0] + 1000, windows[4][0] + 100)
    case.held = 2
    windows = windows[:3] + windows[5:]
    return case, windows


def single_2k(generator):
    """Two 2K windows at guard 1/4, for the single butterfly."""
    samples = symbol_stream(False, 3, [9.0, 9.5], generator)
    case = Case("single_2k", False, 3, samples, 40000, generator)
    first = 512
    case.load(100, int(case.counts[first]))
    case.move(first + 1000, -3, False)
    windows = case_windows(case)
    return case, windows


def late_2k(generator):
    """2K windows where buffer 1 is read only once window 2 waits transformed, so window 3 is skipped."""
    samples = symbol_stream(False, 0, [9.0, 8.5, 9.0, 8.0, 9.0, 8.5], generator)
    case = Case("late_2k", False, 0, samples, 7000, generator)
    first = 64
    case.load(3, int(case.counts[first]))
    windows = case_windows(case)
    case.move(windows[2][0] + 700, 2, False)
    windows = case_windows(case)
    case.move(windows[3][0] + 700, 3, True)
    case.late = 1
    return case, skip(case_windows(case), 3)


def restart_2k(generator):
    """2K windows with a restart, a load that cuts a window short, run falling during a window and late loads."""
    samples = symbol_stream(False, 0, [9.0, 8.5, 9.0, 8.0, 9.0, 8.5, 9.0, 9.5], generator)
    case = Case("restart_2k", False, 0, samples, 30000, generator)
    period = 2048 + 64
    case.load(20, int(case.counts[64]))
    third = case_windows(case)[2][0]
    case.restart(third + 1000)
    case.load(third + 1500, int(case.counts[third + 1537]))
    cut = case_windows(case)[3][0]
    case.load(cut + 500, int(case.counts[cut + 2000]))
    stopped = case_windows(case)[3][0]
    case.run_low(stopped + 800, stopped + 900)
    case.load(stopped + 1000, int(case.counts[stopped + 1100]))
    # loads that agree with the running window, as acquisition gives them half a period late
    late = case_windows(case)[3][0]
    case.load(late + 1200, int(case.counts[late]))
    later = case_windows(case)[4][0]
    case.load(later + 1000, int(case.counts[later] - 2 * period) % 65536)
    return case, case_windows(case)


def prune_2k(generator):
    """2K windows with prune changing during transforms, which finish as they started."""
    samples = symbol_stream(False, 0, [9.0, 8.5, 9.5, "tone", 9.0, 8.0], generator)
    case = Case("prune_2k", False, 0, samples, 12000, generator)
    case.load(3, int(case.counts[64]))
    windows = case_windows(case)
    case.prune(10, True)
    case.prune(windows[1][0] + 300, False)
    case.prune(windows[2][0] + 300, True)
    case.prune(windows[4][0] + 300, False)
    case.prune(windows[5][0] + 300, True)
    return case, windows


def prune_8k(generator):
    """One pruned 8K window at guard 1/32."""
    case, windows = long_8k(generator)
    case.name = "prune_8k"
    case.prune(2, True)
    return case, windows


def prune_hold_2k(generator):
    """FFT_HOLD raised during a pruned transform, which is read and freed, so the next one is held."""
    samples = symbol_stream(False, 0, [9.0, 8.5, 9.0, 8.0, 9.0, 8.5, 9.0, 9.5], generator)
    case = Case("prune_hold_2k", False, 0, samples, 2000, generator)
    case.load(3, int(case.counts[64]))
    windows = case_windows(case)
    case.prune(10, True)
    rise = windows[2][0] + 2048 + 300
    case.prune(rise, False)
    case.hold(rise, windows[5][0] + 100)
    case.held = 3
    return case, windows[:4] + windows[6:]


CASES = {
    "short_2k": short_2k,
    "long_8k": long_8k,
    "hold_2k": hold_2k,
    "late_2k": late_2k,
    "restart_2k": restart_2k,
    "single_2k": single_2k,
    "prune_2k": prune_2k,
    "prune_8k": prune_8k,
    "prune_hold_2k": prune_hold_2k,
}


def check_prune_table():
    """The flags typed into fft_address are those of the model."""
    text = open(os.path.join(HERE, "..", "..", "..", "rtl", "fft_address.v")).read()
    found = {int(key, 16): int(word, 16) for key, word in re.findall(r"8'h([0-9a-f]{2}): prune_word = 16'h([0-9a-f]{4});", text)}
    expected = {}
    for mode_8k in (False, True):
        for group, word in enumerate(fft_engine.prune_table(mode_8k)):
            if word:
                expected[int(mode_8k) << 7 | group] = word
    assert found == expected, "the prune table of rtl/fft_address.v differs from the model"


def main():
    parser = argparse.ArgumentParser(description="write stimulus and expected bins for the FFT engine testbench")
    parser.add_argument("folder")
    parser.add_argument("names", nargs="*", default=sorted(CASES))
    arguments = parser.parse_args()
    check_prune_table()
    for name in arguments.names:
        case, windows = CASES[name](np.random.default_rng(7))
        case.write(os.path.join(arguments.folder, name), windows)
        moves = " ".join(str(move) for _, move in windows)
        print(f"{name}: {case.samples.shape[1]} samples, {len(windows)} buffers, moves {moves}")


if __name__ == "__main__":
    main()
