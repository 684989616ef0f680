import importlib
import importlib.util
import os
import sys
from dataclasses import dataclass

import numpy as np

from model import dvbt_tables as tables

# some unit models import their neighbours without the package name
sys.path.append(os.path.dirname(os.path.abspath(__file__)))

FREQ_SCALE = 1 << 24


def unit(name):
    if importlib.util.find_spec("model." + name) is None:
        return None
    return importlib.import_module("model." + name)


def note_stand_ins(step, names):
    missing = [name for name in names if unit(name) is None]
    if missing:
        print("chip: %s uses floating point for %s" % (step, ", ".join(missing)), file=sys.stderr)
    return not missing


# floating point stand-ins
def float_rotate(samples, first_count, frequency):
    """Rotate by -frequency (cycles per sample), phase zero at sample count 0."""
    count = first_count + np.arange(len(samples))
    return samples * np.exp(-2j * np.pi * frequency * count)


def float_transform(samples, mode):
    """Transform of one window, scaled by 2 every other stage, in rotator units."""
    size = tables.FFT_SIZE[mode]
    stages = int(np.log2(size))
    values = np.fft.fft(samples * 4) / 2 ** ((stages + 1) // 2)
    return values


def guard_metrics(samples):
    """Moving guard correlation for the eight hypotheses: {(mode, guard): (sum, energy)}."""
    out = {}
    for mode in ("2k", "8k"):
        size = tables.FFT_SIZE[mode]
        if len(samples) <= size:
            continue
        product = samples[size:] * np.conj(samples[:-size])
        energy = 0.5 * (np.abs(samples[size:]) ** 2 + np.abs(samples[:-size]) ** 2)
        product_sum = np.concatenate([[0], np.cumsum(product)])
        energy_sum = np.concatenate([[0], np.cumsum(energy)])
        for guard in range(4):
            length = tables.guard_length(mode, guard)
            if len(product) < length:
                continue
            window_sum = product_sum[length:] - product_sum[:-length]
            window_energy = energy_sum[length:] - energy_sum[:-length]
            # index j of these arrays ends at sample j + length - 1 + size
            out[(mode, guard)] = (window_sum, window_energy, length - 1 + size)
    return out


@dataclass
class Detection:
    mode: str
    guard: int
    ends: list
    frequency: float


def float_correlate(samples):
    """Best hypothesis, the symbol ends (sample index of the last sample) and coarse frequency."""
    best = None
    for (mode, guard), (window_sum, window_energy, lead) in guard_metrics(samples).items():
        period = tables.symbol_length(mode, guard)
        metric = np.abs(window_sum) / np.maximum(window_energy, 1e-9)
        usable = (len(metric) // period) * period
        if usable == 0:
            continue
        folded = metric[:usable].reshape(-1, period).mean(axis=0)
        phase = int(np.argmax(folded))
        score = folded[phase] - np.median(folded)
        if best is None or score > best[0]:
            best = (score, mode, guard, phase, window_sum, lead, period)
    _, mode, guard, phase, window_sum, lead, period = best
    size = tables.FFT_SIZE[mode]
    peaks = list(range(phase, len(window_sum), period))
    total = sum(window_sum[index] for index in peaks)
    frequency = np.angle(total) / (2 * np.pi * size)
    ends = [index + lead for index in peaks]
    return Detection(mode, guard, ends, frequency)


def float_integer_offset(previous, current, mode, search=16):
    """Integer carrier offset from the continual pilots of two successive transforms."""
    bins = tables.carrier_bin(mode, np.array(tables.CONTINUAL[mode]))
    size = tables.FFT_SIZE[mode]
    best = None
    for offset in range(-search, search + 1):
        shifted = (bins + offset) % size
        score = abs(np.sum(current[shifted] * np.conj(previous[shifted])))
        if best is None or score > best[0]:
            best = (score, offset)
    return best[1]


def float_fine_residual(previous, current, mode, guard, offset):
    """Residual frequency in carriers from the pilot phase step between two symbols."""
    bins = (tables.carrier_bin(mode, np.array(tables.CONTINUAL[mode])) + offset) % tables.FFT_SIZE[mode]
    step = np.angle(np.sum(current[bins] * np.conj(previous[bins])))
    size = tables.FFT_SIZE[mode]
    return step / (2 * np.pi) * size / tables.symbol_length(mode, guard)


# chip-level steps
def transform_window(window, mode, first_count, frequency_units=0, offset=0):
    """Bins (re, im) of one window of ADC samples, as the FFT read port gives them.

    first_count is the number of samples the rotator has turned since reset
    before the window, which sets its phase at a constant frequency.
    """
    samples = window[:, 0] + 1j * window[:, 1]
    exact = note_stand_ins("transform", ("rotator", "fft_engine"))
    mode_8k = 1 if mode == "8k" else 0
    if exact:
        rotator = unit("rotator")
        engine = unit("fft_engine")
        increment = int(rotator.phase_increment(frequency_units, offset, 0, mode_8k))
        start_phase = (first_count * increment) % (1 << rotator.PHASE_BITS)
        rot_i, rot_q, _ = rotator.rotate(window[:, 0], window[:, 1], first_count + np.arange(len(window)),
                                         frequency_units, offset, 0, mode_8k, start_phase=start_phase)
        bins_re, bins_im = engine.transform(rot_i, rot_q, mode_8k)
        return [(int(re), int(im)) for re, im in zip(bins_re, bins_im)], True
    size = tables.FFT_SIZE[mode]
    frequency = frequency_units / FREQ_SCALE + offset / size
    values = float_transform(float_rotate(samples, first_count, frequency), mode)
    values = np.rint(values)
    return [(int(value.real), int(value.imag)) for value in values], False


@dataclass
class Figures:
    mode_word: int
    integer: int
    coarse: int
    coarse_tolerance: int
    useful_phase: int
    period: int
    timing_tolerance: int
    fine_total: int
    fine_tolerance: int
    samples: int
    exact: bool

    def words(self):
        return [
            self.mode_word, self.integer & 0xFFFF, self.coarse & 0xFFFF,
            self.coarse_tolerance, self.useful_phase, self.period,
            self.timing_tolerance, self.fine_total & 0xFFFF, self.fine_tolerance,
            self.samples & 0xFFFF, self.samples >> 16, int(self.exact),
        ]


def mode_word(mode, guard):
    return (1 if mode == "8k" else 0) | (guard << 1)


def unit_correlate(data, first_count):
    """Correlator reports on the samples with the rotator at zero correction."""
    rotator = unit("rotator")
    correlator = unit("guard_correlator")
    count = first_count + np.arange(len(data.adc_i))
    rot_i, rot_q, rot_count = rotator.rotate(data.adc_i, data.adc_q, count, 0, 0, 0, 0)
    return correlator.correlate(rot_i, rot_q, rot_count)


def acquisition_figures(data, first_count=1):
    """Register figures after acquisition of a generated signal."""
    note_stand_ins("acquisition", ("rotator", "guard_correlator", "pilot_engine"))
    print("chip: acquisition has no model of the mode control sequence, so its figures carry tolerances", file=sys.stderr)
    samples = data.adc_i + 1j * data.adc_q

    # mode, guard, timing and coarse frequency
    detection = float_correlate(samples)
    if unit("rotator") is not None and unit("guard_correlator") is not None:
        reports = [report for report in unit_correlate(data, first_count) if report["lock"]]
        if not reports:
            raise SystemExit("chip: the correlator model does not lock on the acquisition case")
        mode = "8k" if reports[0]["mode_8k"] else "2k"
        ends = [(report["end"] - first_count) & 0xFFFF for report in reports]
        if mode != detection.mode or reports[0]["guard"] != detection.guard:
            raise SystemExit("chip: correlator model and floating point disagree on the mode")
        coarse = int(reports[0]["freq"])
        detection = Detection(mode, reports[0]["guard"], ends, coarse / FREQ_SCALE)
    size = tables.FFT_SIZE[detection.mode]
    period = tables.symbol_length(detection.mode, detection.guard)
    guard_samples = tables.guard_length(detection.mode, detection.guard)
    coarse_carriers = detection.frequency * size
    coarse = int(round(detection.frequency * FREQ_SCALE))

    # integer and fine from two transforms after coarse correction
    first = detection.ends[0] + 1 + guard_samples
    starts = [start for start in range(first, len(samples) - size + 1, period)]

    def transforms(frequency):
        return [np.fft.fft(float_rotate(samples[start:start + size], start, frequency)) for start in starts[-2:]]

    integer = float_integer_offset(*transforms(detection.frequency), detection.mode)
    corrected = transforms(detection.frequency + integer / size)
    residual = float_fine_residual(*corrected, detection.mode, detection.guard, 0)

    truth_integer = int(round(data.frequency_offset))
    truth_fraction = data.frequency_offset - truth_integer
    truth_useful = int(round(data.useful_starts[0])) % period
    model_useful = (detection.ends[0] + 1 + guard_samples) % period
    drift = (model_useful - truth_useful + period // 2) % period - period // 2
    if abs(drift) > 8 or integer != truth_integer:
        raise SystemExit("chip: acquisition model disagrees with the generator (drift %d, integer %d)" % (drift, integer))
    if abs(coarse_carriers - truth_fraction) > 0.05 or abs(coarse_carriers + residual - truth_fraction) > 0.02:
        raise SystemExit("chip: frequency estimates %.4f and %.4f against %.4f carriers"
                         % (coarse_carriers, coarse_carriers + residual, truth_fraction))

    # a converged fine loop brings coarse plus fine to the true fraction
    fine_total = int(round(truth_fraction / size * FREQ_SCALE))
    return Figures(
        mode_word=mode_word(detection.mode, detection.guard), integer=integer,
        coarse=coarse, coarse_tolerance=int(0.05 * FREQ_SCALE / size),
        useful_phase=truth_useful, period=period, timing_tolerance=8,
        fine_total=fine_total, fine_tolerance=int(0.02 * FREQ_SCALE / size),
        samples=len(samples), exact=False,
    )


@dataclass
class WarmStart:
    mode_set: int
    freq_set: int
    int_set: int
    useful_first: int
    period: int
    samples: int
    fine_tolerance: int

    def words(self):
        return [self.mode_set, self.freq_set & 0xFFFF, self.int_set & 0xFFFF,
                self.useful_first, self.period, self.samples & 0xFFFF,
                self.samples >> 16, self.fine_tolerance]


def warm_start_values(data):
    """Warm-start registers from the generator's own figures."""
    size = data.fft_size
    integer = int(round(data.frequency_offset))
    fraction = data.frequency_offset - integer
    useful = int(round(data.useful_starts[0]))
    if useful < 0:
        useful += data.symbol_length
    return WarmStart(
        mode_set=mode_word(data.mode, data.guard),
        freq_set=int(round(fraction / size * FREQ_SCALE)), int_set=integer,
        useful_first=useful, period=data.symbol_length, samples=len(data.adc_i),
        fine_tolerance=int(0.02 * FREQ_SCALE / size),
    )


@dataclass
class BlockResult:
    fields: int
    frame: int
    corrected: int
    valid: int
    failed: int
    wake: int
    lost: int
    sync: int
    pending: int

    def registers(self):
        return (self.fields >> 21, (self.fields >> 5) & 0xFFFF, ((self.fields & 0x1F) << 11) | self.frame)


def tps_stream(stream, block_ends, wake_mask=0xFF, lock_limit=4):
    """Decoder outputs after each listed bit of a TEST_TPS stream."""
    decoder_unit = unit("tps_decoder")
    if decoder_unit is None:
        raise SystemExit("chip: the tps case needs model/tps_decoder.py")
    decoder = decoder_unit.TpsDecoder()
    results = []
    ends = set(block_ends)
    for index, bit in enumerate(stream):
        decoder.bit(bit, wake_mask, lock_limit)
        if index in ends:
            events = decoder.take_events()
            results.append(BlockResult(
                fields=decoder.fields, frame=decoder.frame, corrected=decoder.corrected,
                valid=events["valid"], failed=events["failed"], wake=events["wake"],
                lost=events["lost"], sync=decoder.tps_sync, pending=decoder.wake_pending,
            ))
    return results
