import os

os.environ.setdefault("OPENBLAS_NUM_THREADS", "4")
os.environ.setdefault("OMP_NUM_THREADS", "4")

from dataclasses import dataclass, field

import numpy as np

from model import dvbt_tables as tables

ADC_BITS = 10
ADC_MAX = (1 << (ADC_BITS - 1)) - 1
ADC_MIN = -(1 << (ADC_BITS - 1))

# rms of each of I and Q, a quarter of full scale
DEFAULT_RMS = 128.0

CONSTELLATION_LEVELS = {0: (1,), 1: (1, 3), 2: (1, 3, 5, 7)}
CONSTELLATION_NORM = {0: np.sqrt(2.0), 1: np.sqrt(10.0), 2: np.sqrt(42.0)}


@dataclass
class Signal:
    mode: str
    guard: int
    adc_i: np.ndarray
    adc_q: np.ndarray
    samples: np.ndarray
    scale: float
    frequency_offset: float
    start: int
    clock_error_ppm: float
    snr_db: float
    first_symbol: int
    useful_starts: list
    symbol_numbers: list
    tps_blocks: dict
    carriers: list = field(default_factory=list)
    clipped: int = 0

    @property
    def fft_size(self):
        return tables.FFT_SIZE[self.mode]

    @property
    def symbol_length(self):
        return tables.symbol_length(self.mode, self.guard)


def data_cells(rng, count, constellation):
    levels = np.array(CONSTELLATION_LEVELS[constellation], dtype=float)
    levels = np.concatenate([-levels[::-1], levels])
    real = rng.choice(levels, size=count)
    imag = rng.choice(levels, size=count)
    return (real + 1j * imag) / CONSTELLATION_NORM[constellation]


def tps_block(frame, fields):
    return tables.encode_tps(frame, fields)


def tps_state_at(mode, block, symbol):
    """DBPSK value of every TPS carrier at symbol l of a block."""
    carriers = tables.TPS_CARRIERS[mode]
    state = np.array([tables.tps_reference(k) for k in carriers], dtype=float)
    for index in range(1, symbol + 1):
        if block[index]:
            state = -state
    return state


def symbol_carriers(mode, symbol, tps_values, rng, constellation):
    """Cells c_k of one symbol, k = 0..Kmax."""
    count = tables.CARRIERS[mode]
    cells = np.zeros(count, dtype=complex)
    pilot = np.zeros(count, dtype=bool)
    pilot[list(tables.CONTINUAL[mode])] = True
    pilot[list(tables.scattered_pilots(mode, symbol))] = True
    tps = np.zeros(count, dtype=bool)
    tps[list(tables.TPS_CARRIERS[mode])] = True

    data = ~(pilot | tps)
    cells[data] = data_cells(rng, int(data.sum()), constellation)
    w = tables.W[:count].astype(float)
    cells[pilot] = tables.PILOT_BOOST * (1.0 - 2.0 * w[pilot])
    cells[list(tables.TPS_CARRIERS[mode])] = tps_values
    return cells


def ofdm_symbol(mode, guard, cells):
    size = tables.FFT_SIZE[mode]
    spectrum = np.zeros(size, dtype=complex)
    spectrum[tables.carrier_bin(mode, np.arange(len(cells)))] = cells
    useful = np.fft.ifft(spectrum) * size / np.sqrt(len(cells))
    length = tables.guard_length(mode, guard)
    return np.concatenate([useful[size - length:], useful])


def resample_symbols(mode, guard, symbol_cells, times):
    """Exact value of the symbols at fractional transmitter times (clock error)."""
    size = tables.FFT_SIZE[mode]
    length = tables.symbol_length(mode, guard)
    guard_samples = tables.guard_length(mode, guard)
    offsets = (np.arange(tables.CARRIERS[mode]) - tables.KMAX[mode] // 2).astype(float)
    out = np.zeros(len(times), dtype=complex)
    index = np.floor(times / length).astype(int)
    for number in np.unique(index):
        if number < 0 or number >= len(symbol_cells):
            continue
        chosen = np.nonzero(index == number)[0]
        cells = symbol_cells[number] / np.sqrt(len(offsets))
        for chunk in np.array_split(chosen, max(1, len(chosen) // 512)):
            tau = times[chunk] - number * length - guard_samples
            phase = np.exp(2j * np.pi * np.outer(tau, offsets) / size)
            out[chunk] = phase @ cells
    return out


def generate(mode="2k", guard=0, symbols=8, constellation=2, tps_fields=None,
             first_symbol=0, frequency_offset=0.0, start=0, clock_error_ppm=0.0,
             snr_db=None, seed=1, rms=DEFAULT_RMS, length=None, keep_carriers=False):
    """DVB-T baseband as the tuner's ADC delivers it.

    first_symbol is the position of the first generated symbol in the
    superframe (0..271), frequency_offset is in carriers (integer and
    fraction), start drops that many samples from the first symbol, and
    snr_db is signal to noise over the whole sample band (None is noiseless).
    """
    fields = dict(tps_fields or {})
    fields.setdefault("mode", 1 if mode == "8k" else 0)
    fields.setdefault("guard", guard)
    fields.setdefault("constellation", constellation)
    rng = np.random.default_rng(seed)

    # cells of every symbol
    blocks = {}
    symbol_cells = []
    symbol_numbers = []
    state = None
    for count in range(symbols):
        position = (first_symbol + count) % 272
        frame = position // 68
        symbol = position % 68
        if frame not in blocks:
            blocks[frame] = tps_block(frame, fields)
        block = blocks[frame]
        if state is None or symbol == 0:
            state = tps_state_at(mode, block, symbol)
        elif block[symbol]:
            state = -state
        symbol_cells.append(symbol_carriers(mode, symbol, state, rng, constellation))
        symbol_numbers.append(position)

    # time signal
    size = tables.FFT_SIZE[mode]
    period = tables.symbol_length(mode, guard)
    guard_samples = tables.guard_length(mode, guard)
    total = symbols * period - start if length is None else length
    ratio = 1.0 + clock_error_ppm * 1e-6
    if clock_error_ppm == 0.0:
        stream = np.concatenate([ofdm_symbol(mode, guard, cells) for cells in symbol_cells])
        stream = stream[start:start + total]
        if len(stream) < total:
            stream = np.concatenate([stream, np.zeros(total - len(stream), dtype=complex)])
    else:
        times = (np.arange(total) + start) * ratio
        stream = resample_symbols(mode, guard, symbol_cells, times)

    # frequency offset
    sample_index = np.arange(total)
    stream = stream * np.exp(2j * np.pi * frequency_offset * sample_index / size)

    # noise
    power = float(np.mean(np.abs(stream) ** 2))
    if snr_db is not None:
        noise_power = power / 10 ** (snr_db / 10)
        noise = rng.normal(size=total) + 1j * rng.normal(size=total)
        stream = stream + noise * np.sqrt(noise_power / 2)
        power += noise_power

    # adc scaling
    scale = rms / np.sqrt(power / 2)
    adc_i = np.rint(stream.real * scale)
    adc_q = np.rint(stream.imag * scale)
    clipped = int(np.sum((adc_i > ADC_MAX) | (adc_i < ADC_MIN) | (adc_q > ADC_MAX) | (adc_q < ADC_MIN)))
    adc_i = np.clip(adc_i, ADC_MIN, ADC_MAX).astype(np.int64)
    adc_q = np.clip(adc_q, ADC_MIN, ADC_MAX).astype(np.int64)

    useful_starts = [(number * period + guard_samples) / ratio - start for number in range(symbols)]

    return Signal(
        mode=mode, guard=guard, adc_i=adc_i, adc_q=adc_q, samples=stream,
        scale=scale, frequency_offset=frequency_offset, start=start,
        clock_error_ppm=clock_error_ppm, snr_db=snr_db, first_symbol=first_symbol,
        useful_starts=useful_starts, symbol_numbers=symbol_numbers,
        tps_blocks=blocks, carriers=symbol_cells if keep_carriers else [],
        clipped=clipped,
    )


def sample_word(i, q):
    return ((int(i) & 0x3FF) << 10) | (int(q) & 0x3FF)


def write_samples(path, signal, header):
    with open(path, "w") as out:
        out.write("// " + header + "\n")
        for i, q in zip(signal.adc_i, signal.adc_q):
            out.write("%05x\n" % sample_word(i, q))


def read_samples(path):
    values = []
    with open(path) as source:
        for line in source:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            word = int(line, 16)
            i = (word >> 10) & 0x3FF
            q = word & 0x3FF
            values.append((i - 1024 if i & 0x200 else i, q - 1024 if q & 0x200 else q))
    return np.array(values, dtype=np.int64)
