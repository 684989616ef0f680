from collections import defaultdict

import numpy as np

import dvbt_tables

INPUT_SHIFT = 3
STAGE_SHIFTS = {
    False: (1, 0, 1, 0, 1, 0, 1, 0, 0, 0, 0),
    True: (1, 0, 1, 0, 1, 0, 1, 0, 1, 0, 0, 0, 0),
}
PIPELINE_LATENCY = 7
READ_LATENCY = 4
START_LATENCY = 3
TWIDDLE_ONE = 32767
OCTANT_ENTRIES = 1025
PRUNED_SPANS = 5
PRUNE_WORD = 16


def size(mode_8k):
    return 8192 if mode_8k else 2048


def stages(mode_8k):
    return 13 if mode_8k else 11


def guard_samples(mode_8k, guard):
    return size(mode_8k) >> (5 - guard)


def saturate(value):
    return np.clip(value, -32768, 32767)


def parity(value):
    value = np.asarray(value, dtype=np.int64)
    result = np.zeros_like(value)
    while np.any(value):
        result ^= value & 1
        value = value >> 1
    return result


def bit_reverse(value, bits):
    value = np.asarray(value, dtype=np.int64)
    result = np.zeros_like(value)
    for position in range(bits):
        result |= ((value >> position) & 1) << (bits - 1 - position)
    return result


# pruning in tracking

def tracking_bins(mode_8k):
    """Bins that the pilot engine reads in tracking, the continual pilots and the TPS carriers."""
    mode = "8k" if mode_8k else "2k"
    carriers = list(dvbt_tables.CONTINUAL[mode]) + list(dvbt_tables.TPS_CARRIERS[mode])
    return np.unique(dvbt_tables.carrier_bin(mode, carriers))


def prune_flags(mode_8k):
    """One flag per pair j of the last stage, set where one of its four positions holds a tracking bin."""
    n = size(mode_8k)
    position = bit_reverse(tracking_bins(mode_8k), stages(mode_8k))
    flags = np.zeros(n // 4, dtype=np.int64)
    flags[(position % (n // 2)) >> 1] = 1
    return flags


def prune_table(mode_8k):
    """The flags in words of 16, flag n of word g for pair 16g + n."""
    flags = prune_flags(mode_8k).reshape(-1, PRUNE_WORD)
    return [int(np.sum(row << np.arange(PRUNE_WORD))) for row in flags]


def slot_kept(pair, stage, mode_8k):
    """A pair of a pruned transform is computed when a flag is set among the pairs that share pair >> span.

    Only the last PRUNED_SPANS stages are pruned. An earlier stage feeds every bin that the later ones read.
    """
    pair = np.asarray(pair, dtype=np.int64)
    span = span_bit(stage, mode_8k)
    if stage == 0 or span >= PRUNED_SPANS:
        return np.ones(pair.shape, dtype=bool)
    flags = prune_flags(mode_8k).reshape(-1, 1 << span).any(axis=1)
    return flags[pair >> span]


# twiddles

def octant_table():
    index = np.arange(OCTANT_ENTRIES)
    angle = 2.0 * np.pi * index / 8192.0
    cosine = 32768.0 * np.cos(angle)
    sine = 32768.0 * np.sin(angle)

    # a value this close to a rounding step could round differently with another libm
    for scaled in (cosine, sine):
        distance = np.abs(scaled - np.floor(scaled) - 0.5)
        assert np.all(distance > 1e-6)

    cosine = np.minimum(np.floor(cosine + 0.5), TWIDDLE_ONE).astype(np.int64)
    sine = np.minimum(np.floor(sine + 0.5), TWIDDLE_ONE).astype(np.int64)
    return cosine, sine


COSINE, SINE = octant_table()


def twiddle(exponent):
    """W^e with e in units of 2 pi / 8192, 0 <= e < 4096, as (re, im)."""
    exponent = np.asarray(exponent, dtype=np.int64)
    quadrant = (exponent >> 11) & 1
    octant = (exponent >> 10) & 1
    step = exponent & 1023
    index = np.where(octant == 1, 1024 - step, step)
    cosine = np.where(octant == 1, SINE[index], COSINE[index])
    sine = np.where(octant == 1, COSINE[index], SINE[index])
    turned_cosine = np.where(quadrant == 1, -sine, cosine)
    turned_sine = np.where(quadrant == 1, cosine, sine)
    return turned_cosine, -turned_sine


# arithmetic

def butterfly(a_re, a_im, b_re, b_im, w_re, w_im, shift):
    sum_re = saturate((a_re + b_re + shift) >> shift)
    sum_im = saturate((a_im + b_im + shift) >> shift)
    d_re = a_re - b_re
    d_im = a_im - b_im
    rounding = 1 << (14 + shift)
    product_re = d_re * w_re - d_im * w_im
    product_im = d_re * w_im + d_im * w_re
    out_re = saturate((product_re + rounding) >> (15 + shift))
    out_im = saturate((product_im + rounding) >> (15 + shift))
    return sum_re, sum_im, out_re, out_im


def load(samples_i, samples_q):
    re = np.asarray(samples_i, dtype=np.int64) << INPUT_SHIFT
    im = np.asarray(samples_q, dtype=np.int64) << INPUT_SHIFT
    return re, im


def transform_positions(re, im, mode_8k, shifts=None, peaks=None, pruned=False):
    """In-place DIF transform of the buffer in sample positions (word + half * N/2).

    A pruned transform leaves the positions of a skipped pair as the stage before wrote them.
    """
    n = size(mode_8k)
    count = stages(mode_8k)
    if shifts is None:
        shifts = STAGE_SHIFTS[mode_8k]
    re = np.array(re, dtype=np.int64)
    im = np.array(im, dtype=np.int64)
    position = np.arange(n)
    for stage in range(count):
        half = n >> (stage + 1)
        lower = position[(position % (2 * half)) < half]
        if pruned and stage > 0:
            word = lower % (n // 2)
            span = span_bit(stage, mode_8k)
            pair = ((word >> (span + 1)) << span) | (word & ((1 << span) - 1))
            lower = lower[slot_kept(pair, stage, mode_8k)]
        upper = lower + half
        exponent = ((lower % half) << stage) * (8192 // n)
        w_re, w_im = twiddle(exponent)
        result = butterfly(re[lower], im[lower], re[upper], im[upper], w_re, w_im, shifts[stage])
        re[lower], im[lower], re[upper], im[upper] = result
        if peaks is not None:
            peaks.append(int(max(np.max(np.abs(re)), np.max(np.abs(im)))))
    return re, im


def bins_from_positions(re, im, mode_8k):
    n = size(mode_8k)
    position = bit_reverse(np.arange(n), stages(mode_8k))
    return re[position], im[position]


def transform(samples_i, samples_q, mode_8k, pruned=False):
    """Bins 0..N-1 as the read port gives them, from N rotator samples (rot_i, rot_q)."""
    re, im = load(samples_i, samples_q)
    re, im = transform_positions(re, im, mode_8k, pruned=pruned)
    return bins_from_positions(re, im, mode_8k)


def check_prune(samples_i, samples_q, mode_8k):
    """The tracking bins of a pruned transform equal those of the full one."""
    full_re, full_im = transform(samples_i, samples_q, mode_8k)
    pruned_re, pruned_im = transform(samples_i, samples_q, mode_8k, pruned=True)
    read = tracking_bins(mode_8k)
    assert np.array_equal(full_re[read], pruned_re[read]) and np.array_equal(full_im[read], pruned_im[read])
    return pruned_re, pruned_im


def words(re, im, mode_8k):
    """64-bit RAM words of a buffer in sample positions, word w holding x[w] and x[w + N/2]."""
    n = size(mode_8k)
    value = (re & 0xFFFF) << 16 | (im & 0xFFFF)
    return value[n // 2:] << 32 | value[:n // 2]


def transform_cycles(mode_8k, butterflies=2):
    pairs = size(mode_8k) // 4
    slot = 2 // butterflies
    return stages(mode_8k) * (slot * pairs + PIPELINE_LATENCY) + START_LATENCY - 1


# memory layout

def bank(word):
    word = np.asarray(word, dtype=np.int64)
    return 2 * (word & 1) + parity(word)


def address(word):
    return np.asarray(word, dtype=np.int64) >> 2


def read_location(bin_index, mode_8k):
    """(bank, address, half) of bin k in a transformed buffer."""
    count = stages(mode_8k)
    k = np.asarray(bin_index, dtype=np.int64) % size(mode_8k)
    word = bit_reverse(k >> 1, count - 1)
    return bank(word), address(word), k & 1


def write_location(sample_index, mode_8k):
    """(bank, address, half) of input sample n."""
    n = size(mode_8k)
    word = np.asarray(sample_index, dtype=np.int64) % (n // 2)
    return bank(word), address(word), np.asarray(sample_index) // (n // 2)


def span_bit(stage, mode_8k):
    count = stages(mode_8k)
    return count - 2 if stage == 0 else count - 1 - stage


def pair_order(count, span, butterflies=2):
    """Index j of the butterfly pair handled in slot m of a stage."""
    key = 0 if butterflies == 2 else 2
    m = np.asarray(count, dtype=np.int64)
    key_bit = (m >> key) & 1
    if span == 0:
        return m ^ ((parity(m) ^ key_bit) << key)
    low_bit = m & 1
    swapped = m & ~((1 << key) | 1)
    return swapped | (key_bit << 0) | (low_bit << key)


def pair_words(count, stage, mode_8k, butterflies=2):
    span = span_bit(stage, mode_8k)
    j = pair_order(count, span, butterflies)
    lower = ((j >> span) << (span + 1)) | (j & ((1 << span) - 1))
    return lower, lower | (1 << span)


def twiddle_exponent(lower, stage, mode_8k):
    span = span_bit(stage, mode_8k)
    exponent = (np.asarray(lower, dtype=np.int64) << (12 - span)) & 0xFFF
    return exponent >> 1 if stage == 0 else exponent


def schedule(mode_8k, butterflies=2, pruned=False):
    """Every RAM access of one transform: (cycle, kind, bank, address, word, mask), cycle 0 being the first read.

    A pruned transform keeps the cycles of a full one and leaves out the accesses of skipped pairs.
    """
    pairs = size(mode_8k) // 4
    slot = 2 // butterflies
    accesses = []
    start = 0
    for stage in range(stages(mode_8k)):
        count = np.arange(pairs)
        lower, upper = pair_words(count, stage, mode_8k, butterflies)
        kept = slot_kept(pair_order(count, span_bit(stage, mode_8k), butterflies), stage, mode_8k)
        for m in range(pairs):
            cycle = start + slot * m
            if pruned and not kept[m]:
                continue
            for word in (lower[m], upper[m]):
                accesses.append((cycle, "read", int(bank(word)), int(address(word)), int(word), 3))
            write = cycle + PIPELINE_LATENCY
            if butterflies == 2:
                for word in (lower[m], upper[m]):
                    accesses.append((write, "write", int(bank(word)), int(address(word)), int(word), 3))
            elif stage == 0:
                accesses.append((write, "write", int(bank(lower[m])), int(address(lower[m])), int(lower[m]), 3))
                accesses.append((write + 1, "write", int(bank(upper[m])), int(address(upper[m])), int(upper[m]), 3))
            else:
                for phase in range(2):
                    for word in (lower[m], upper[m]):
                        accesses.append((write + phase, "write", int(bank(word)), int(address(word)), int(word), 1 << phase))
        start += slot * pairs + PIPELINE_LATENCY
    return accesses


def check_schedule(mode_8k, butterflies=2, pruned=False):
    """No RAM takes two accesses in a cycle, and every stage of a full transform reads each word once and writes it
    back."""
    accesses = schedule(mode_8k, butterflies, pruned)
    busy = {}
    for cycle, kind, ram, _, _, _ in accesses:
        key = (cycle, ram)
        assert key not in busy, f"{kind} at cycle {cycle} meets {busy[key]} on RAM {ram}"
        busy[key] = kind
    words_per_buffer = size(mode_8k) // 2
    if pruned:
        return len(accesses)
    reads = sorted(word for _, kind, _, _, word, _ in accesses if kind == "read")
    expected = sorted(list(range(words_per_buffer)) * stages(mode_8k))
    assert reads == expected
    return len(accesses)


# symbol windows

def limit_move(value):
    return max(-8, min(7, value))


def windows(counts, mode_8k, guard, loads, moves=(), stops=()):
    """Complete windows in a sample stream, as (first sample, fft_buf_move), every window collected.

    counts are the rot_count values of the samples. loads holds (k, timing_start) for a timing_load
    before sample k, stops the samples k before which a restart comes or run falls, and moves holds
    (k, delta) for a timing_move after sample k and before sample k+1, or in the cycle of sample k.
    A window that is not complete at a stop, or when the next window starts, is dropped.
    """
    n = size(mode_8k)
    nominal = n + guard_samples(mode_8k, guard)
    pending = defaultdict(list)
    for sample, delta in moves:
        pending[sample].append(delta)
    load_at = dict(loads)
    stop_at = set(stops)
    found = []
    armed = False
    running = False
    target = 0
    index = 0
    offset = 0
    for sample, count in enumerate(counts):
        if sample in stop_at:
            found = [(start, move) for start, move in found if start + n <= sample]
            armed = False
            running = False
        elif sample in load_at:
            armed = True
            running = False
            target = load_at[sample]
            previous = counts[sample - 1] if sample > 0 else 0
            while (target - previous) % 65536 == 0 or (target - previous) % 65536 >= 32768:
                target = (target + nominal) % 65536
        if (armed and count == target) or (running and index == nominal + offset):
            found = [(start, move) for start, move in found if start + n <= sample]
            found.append((sample, 0 if armed else offset))
            armed = False
            running = True
            index = 1
            offset = 0
        elif running:
            index += 1
        for delta in pending[sample]:
            if running:
                offset = limit_move(offset + delta)
                if nominal + offset < index:
                    offset = index - nominal
    return [(start, move) for start, move in found if start + n <= len(counts)]
