import os
import sys

import numpy as np

sys.path.insert(0, os.getcwd())
from model.guard_correlator import correlate

OUT = "build/front/guard_correlator"
ROTATOR_GAIN = 1.6468
RESTART = 1
RUN_LOW = 2


def guard_signal(rng, useful, guard, symbols, offset, frequency, snr_db, rms=150.0):
    parts = [np.zeros(offset, dtype=complex)]
    for _ in range(symbols):
        symbol = (rng.normal(size=useful) + 1j * rng.normal(size=useful)) * rms / np.sqrt(2)
        parts.append(np.concatenate((symbol[-guard:], symbol)))
    signal = np.concatenate(parts)
    signal *= np.exp(2j * np.pi * frequency / 2**24 * np.arange(len(signal)))
    noise = rng.normal(size=len(signal)) + 1j * rng.normal(size=len(signal))
    signal += noise * rms / np.sqrt(2) * 10 ** (-snr_db / 20)
    signal *= ROTATOR_GAIN
    rot_i = np.clip(np.round(signal.real), -1193, 1193).astype(np.int64)
    rot_q = np.clip(np.round(signal.imag), -1193, 1193).astype(np.int64)
    return rot_i, rot_q


def main():
    rng = np.random.default_rng(11)
    segments = [
        (2048, 512, 8, 700, 1500, 20, 0),
        (8192, 256, 7, 3000, -600, 15, RESTART),
        (2048, 64, 10, 100, -2500, 10, RUN_LOW),
    ]
    rot_i = []
    rot_q = []
    flags = []
    for useful, guard, symbols, offset, frequency, snr_db, flag in segments:
        seg_i, seg_q = guard_signal(rng, useful, guard, symbols, offset, frequency, snr_db)
        rot_i.append(seg_i)
        rot_q.append(seg_q)
        seg_flags = np.zeros(len(seg_i), dtype=np.int64)
        seg_flags[0] = flag
        flags.append(seg_flags)
    rot_i = np.concatenate(rot_i)
    rot_q = np.concatenate(rot_q)
    flags = np.concatenate(flags)
    count = len(rot_i)
    rot_count = (np.arange(count) + 60000) & 0xFFFF
    gap = rng.integers(10, 14, count)
    gap[::3] = 10

    reports = correlate(rot_i, rot_q, rot_count, clear_before=np.flatnonzero(flags))
    for report in reports:
        print(report, file=sys.stderr)

    os.makedirs(OUT, exist_ok=True)
    with open(f"{OUT}/stimulus.hex", "w") as f:
        for k in range(count):
            word = ((int(rot_i[k]) & 0xFFF) << 40) | ((int(rot_q[k]) & 0xFFF) << 28)
            word |= (int(rot_count[k]) << 12) | (int(gap[k]) << 4) | int(flags[k])
            f.write(f"{word:016x}\n")
    with open(f"{OUT}/expected.hex", "w") as f:
        for report in reports:
            word = (report["sample"] << 40) | (report["end"] << 24) | (report["mode_8k"] << 23)
            word |= (report["guard"] << 21) | ((report["freq"] & 0xFFFF) << 5) | report["lock"]
            f.write(f"{word:018x}\n")

    locked = {(r["mode_8k"], r["guard"]) for r in reports if r["lock"]}
    print(f"{len(reports)} reports, locked on {sorted(locked)}", file=sys.stderr)
    if locked != {(0, 3), (1, 0), (0, 0)}:
        print("model did not lock on every segment", file=sys.stderr)
        return 1
    print(count, len(reports))
    return 0


if __name__ == "__main__":
    sys.exit(main())
