import os
import sys

import numpy as np

sys.path.insert(0, os.getcwd())
from model.rotator import cordic_rotate, rotate

GAIN = 1.6467601926846949
OUT = "build/front/rotator"


def check_zero_phase():
    i, q = np.meshgrid(np.arange(-512, 512), np.arange(-512, 512))
    i = i.ravel()
    q = q.ravel()
    x, y = cordic_rotate(i, q, np.zeros_like(i))
    worst = max(np.abs(x - np.round(GAIN * i)).max(), np.abs(y - np.round(GAIN * q)).max())
    print(f"zero phase: largest difference from round(K x) is {worst}")
    return worst <= 1


def check_accuracy(i, q, rot_i, rot_q, phase_total):
    ideal = (i + 1j * q) * GAIN * np.exp(-2j * np.pi * phase_total / 2**24)
    worst = np.abs(rot_i + 1j * rot_q - ideal).max()
    print(f"random phases: largest error against exp(-j 2 pi p) is {worst:.2f} LSB")
    return worst < 2.5


def main():
    rng = np.random.default_rng(7)
    count = 6000
    i = rng.integers(-512, 512, count)
    q = rng.integers(-512, 512, count)
    sample_count = (np.arange(count) + 65000) & 0xFFFF
    coarse = rng.integers(-32768, 32768, count)
    offset = rng.integers(-128, 128, count)
    fine = rng.integers(-32768, 32768, count)
    mode = rng.integers(0, 2, count)
    # first block at zero frequency, then constant, then random per sample
    coarse[:1000] = 0
    offset[:1000] = 0
    fine[:1000] = 0
    coarse[1000:2000] = 12345
    offset[1000:2000] = -3
    fine[1000:2000] = -77
    gap = rng.integers(8, 15, count)
    gap[::7] = 8
    gap[::5] = 10

    rot_i, rot_q, rot_count = rotate(i, q, sample_count, coarse, offset, fine, mode)

    spacing = np.where(mode != 0, 2048, 8192)
    steps = coarse + offset * spacing + fine
    phase_total = np.concatenate(([0], np.cumsum(steps)[:-1])) % 2**24
    ok = check_zero_phase()
    ok &= bool(np.all(rot_i[:1000] - np.round(GAIN * i[:1000]) <= 1))
    ok &= check_accuracy(i, q, rot_i, rot_q, phase_total)

    os.makedirs(OUT, exist_ok=True)
    with open(f"{OUT}/stimulus.hex", "w") as f:
        for k in range(count):
            word = (int(mode[k]) << 95) | ((int(i[k]) & 0x3FF) << 85) | ((int(q[k]) & 0x3FF) << 75)
            word |= (int(sample_count[k]) << 59) | ((int(coarse[k]) & 0xFFFF) << 43)
            word |= ((int(offset[k]) & 0xFF) << 35) | ((int(fine[k]) & 0xFFFF) << 19) | int(gap[k])
            f.write(f"{word:024x}\n")
    with open(f"{OUT}/expected.hex", "w") as f:
        for k in range(count):
            word = ((int(rot_i[k]) & 0xFFF) << 28) | ((int(rot_q[k]) & 0xFFF) << 16) | int(rot_count[k])
            f.write(f"{word:010x}\n")
    if not ok:
        return 1
    print(count)
    return 0


if __name__ == "__main__":
    sys.exit(main())
