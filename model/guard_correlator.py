import numpy as np

from model.rotator import ANGLE_TABLE

# (mode_8k, guard code, lag, guard length), in the order the RTL evaluates them
HYPOTHESES = (
    (1, 3, 8192, 2048),
    (1, 2, 8192, 1024),
    (0, 3, 2048, 512),
    (1, 1, 8192, 512),
    (0, 2, 2048, 256),
    (1, 0, 8192, 256),
    (0, 1, 2048, 128),
    (0, 0, 2048, 64),
)
RESULT_EMPTY = -(1 << 27)
LOCK_TOLERANCE = 4
LOCK_RUN = 4
VECTOR_STEPS = 14


def saturate(value, limit=127):
    return np.clip(value, -limit, limit)


def truncate_sample(rot):
    return saturate((np.asarray(rot, dtype=np.int64) + 4) >> 3)


def round_product(value):
    return saturate((value + 32) >> 6)


def lagged(values, lag):
    out = np.zeros_like(values)
    out[lag:] = values[:-lag] if len(values) > lag else out[lag:]
    return out


def lag_products(s_i, s_q, lag):
    lag_i = lagged(s_i, lag)
    lag_q = lagged(s_q, lag)
    real = s_i * lag_i + s_q * lag_q
    imag = s_q * lag_i - s_i * lag_q
    return round_product(real), round_product(imag)


def window_sum(values, length):
    total = np.cumsum(values)
    return total - lagged(total, length)


def cordic_angle(a, b):
    x = int(a) << 2
    y = int(b) << 2
    z = 0
    if x < 0:
        x, y, z = -x, -y, 1 << 17
    for i in range(VECTOR_STEPS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ANGLE_TABLE[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ANGLE_TABLE[i]
    z &= (1 << 18) - 1
    return z - (1 << 18) if z >= (1 << 17) else z


def frequency(a, b, mode_8k):
    z = cordic_angle(a, b)
    return (z + 64) >> 7 if mode_8k else (z + 16) >> 5


def metrics(s_i, s_q):
    products = {lag: lag_products(s_i, s_q, lag) for lag in (2048, 8192)}
    result = []
    for mode_8k, guard, lag, length in HYPOTHESES:
        real, imag = products[lag]
        shift = length.bit_length() - 7
        p_re = window_sum(real, length)
        p_im = window_sum(imag, length)
        larger = np.maximum(np.abs(real), np.abs(imag))
        smaller = np.minimum(np.abs(real), np.abs(imag))
        energy = window_sum(larger + (smaller >> 1), length)
        a = p_re >> shift
        b = p_im >> shift
        e = (3 * (energy >> shift)) >> 2
        result.append((a, b, a * a + b * b - e * e))
    return result


def search(a, b, metric, first, confirm_delay):
    """Peak search of one hypothesis; returns {sample: (value, a, b)} of confirmations."""
    confirmed = {}
    active = False
    just_confirmed = False
    best = best_a = best_b = age = 0
    for n in range(first, len(metric)):
        value = int(metric[n])
        if not active or just_confirmed or value > best:
            best, best_a, best_b, age = value, int(a[n]), int(b[n]), 0
            active = True
            just_confirmed = False
        else:
            age += 1
            if age == confirm_delay:
                just_confirmed = True
                confirmed[n] = (best, best_a, best_b)
    return confirmed


def decide(results):
    best = {}
    for mode in (0, 1):
        best[mode] = max(results[h] for h, hyp in enumerate(HYPOTHESES) if hyp[0] == mode)
    mode = 1 if best[1] > best[0] else 0
    if best[mode] <= 0:
        return None
    chosen = [h for h, hyp in enumerate(HYPOTHESES) if hyp[0] == mode and results[h] > 0]
    return max(chosen, key=lambda h: HYPOTHESES[h][3])


def correlate_segment(rot_i, rot_q, rot_count, first_sample=0):
    s_i = truncate_sample(rot_i)
    s_q = truncate_sample(rot_q)
    evaluated = metrics(s_i, s_q)
    confirmations = []
    for (mode_8k, guard, lag, length), (a, b, metric) in zip(HYPOTHESES, evaluated):
        confirmations.append(search(a, b, metric, lag + length - 1, (lag + length) // 2))

    reports = []
    results = [RESULT_EMPTY] * len(HYPOTHESES)
    run = 0
    last = None
    for n in sorted(set().union(*confirmations)):
        for h, found in enumerate(confirmations):
            if n in found:
                results[h] = found[n][0]
        h = decide(results)
        if h is None or n not in confirmations[h]:
            continue
        mode_8k, guard, lag, length = HYPOTHESES[h]
        _, a, b = confirmations[h][n]
        end = (int(rot_count[n]) - (lag + length) // 2) & 0xFFFF
        if last is not None and last[0] == h:
            distance = (end - last[1] - lag - length) & 0xFFFF
            distance = distance - 0x10000 if distance >= 0x8000 else distance
            run = min(run + 1, LOCK_RUN - 1) if abs(distance) <= LOCK_TOLERANCE else 0
        else:
            run = 0
        last = (h, end)
        reports.append({
            "sample": first_sample + n,
            "end": end,
            "mode_8k": mode_8k,
            "guard": guard,
            "freq": frequency(a, b, mode_8k),
            "lock": int(run == LOCK_RUN - 1),
        })
    return reports


def correlate(rot_i, rot_q, rot_count, clear_before=()):
    """Accepted samples in order; clear_before lists sample indices preceded by a clear.

    Returns one dict per corr_valid with the index of the confirming sample.
    """
    rot_i = np.asarray(rot_i, dtype=np.int64)
    rot_q = np.asarray(rot_q, dtype=np.int64)
    rot_count = np.asarray(rot_count, dtype=np.int64)
    bounds = sorted({0, len(rot_i), *[n for n in clear_before if 0 < n < len(rot_i)]})
    reports = []
    for start, stop in zip(bounds[:-1], bounds[1:]):
        reports += correlate_segment(rot_i[start:stop], rot_q[start:stop], rot_count[start:stop], start)
    return reports
