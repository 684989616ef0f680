import numpy as np

ANGLE_TABLE = (32768, 19344, 10221, 5188, 2604, 1303, 652, 326, 163, 81, 41, 20, 10, 5)
ROTATION_STEPS = 12
FRACTION_BITS = 4
PHASE_BITS = 24


def phase_increment(coarse_freq, int_offset, fine_freq, sym_mode_8k):
    spacing = np.where(np.asarray(sym_mode_8k) != 0, 2048, 8192)
    total = np.asarray(coarse_freq) + np.asarray(int_offset) * spacing + np.asarray(fine_freq)
    return total % (1 << PHASE_BITS)


def phases(increments, start=0):
    increments = np.asarray(increments, dtype=np.int64)
    before = np.concatenate(([0], np.cumsum(increments)[:-1]))
    return (start + before) % (1 << PHASE_BITS)


def cordic_rotate(x_in, y_in, phase):
    x_in = np.asarray(x_in, dtype=np.int64)
    y_in = np.asarray(y_in, dtype=np.int64)
    angle = ((-np.asarray(phase, dtype=np.int64)) % (1 << PHASE_BITS)) >> 6

    # quarter turns
    quadrant = ((angle + (1 << 15)) >> 16) & 3
    z = ((angle + (1 << 15)) & 0xFFFF) - (1 << 15)
    x = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [x_in, -y_in, -x_in], y_in)
    y = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [y_in, x_in, -y_in], -x_in)
    x = x << FRACTION_BITS
    y = y << FRACTION_BITS

    for i in range(ROTATION_STEPS):
        up = z >= 0
        x_shift = x >> i
        y_shift = y >> i
        x, y = np.where(up, x - y_shift, x + y_shift), np.where(up, y + x_shift, y - x_shift)
        z = np.where(up, z - ANGLE_TABLE[i], z + ANGLE_TABLE[i])

    half = 1 << (FRACTION_BITS - 1)
    return (x + half) >> FRACTION_BITS, (y + half) >> FRACTION_BITS


def rotate(smp_i, smp_q, smp_count, coarse_freq, int_offset, fine_freq, sym_mode_8k, start_phase=0):
    """Per-sample inputs as seen in each smp_valid cycle; returns rot_i, rot_q, rot_count."""
    smp_i = np.asarray(smp_i, dtype=np.int64)
    count = len(smp_i)
    widen = lambda value: np.broadcast_to(np.asarray(value, dtype=np.int64), (count,))
    increments = phase_increment(widen(coarse_freq), widen(int_offset), widen(fine_freq), widen(sym_mode_8k))
    phase = phases(increments, start_phase)
    rot_i, rot_q = cordic_rotate(smp_i, smp_q, phase)
    return rot_i, rot_q, widen(smp_count) & 0xFFFF
