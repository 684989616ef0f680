import math
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import dvbt_tables as tables
from model import pilot_tables_gen as generated

ITERATIONS = 14
ANGLES = [round(math.atan(2.0 ** -step) * 65536 / (2 * math.pi)) for step in range(ITERATIONS)]
CORDIC_INVERSE_GAIN = 19898
SEARCH_RANGE = 8
SETTLE_BUFFERS = 2
TIMING_STEP = 65536
PRODUCT_SHIFT = 8


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def cordic(x, y, z, vectoring):
    """Iterative CORDIC of the engine: returns (x, y, z), z a 16-bit phase word."""
    if vectoring:
        z = 0
        if x < 0:
            x, y, z = -x, -y, 0x8000
    elif ((z >> 15) ^ (z >> 14)) & 1:
        x, y, z = -x, -y, (z + 0x8000) & 0xFFFF
    for step in range(ITERATIONS):
        if vectoring:
            direction = 1 if y < 0 else -1
        else:
            direction = 1 if signed(z, 16) >= 0 else -1
        x, y = x - direction * (y >> step), y + direction * (x >> step)
        z = (z - direction * ANGLES[step]) & 0xFFFF
        assert fits(x, 18) and fits(y, 18)
    return x, y, z


def rotate_reference(reference, frequency, move, mode):
    """Stored value turned by 2 pi f d / N, as the engine does before the product."""
    shift = 3 if mode == "8k" else 5
    theta = ((frequency * move) << shift) & 0xFFFF
    scaled_re = (reference[0] * CORDIC_INVERSE_GAIN) >> 15
    scaled_im = (reference[1] * CORDIC_INVERSE_GAIN) >> 15
    x, y, _ = cordic(scaled_re, scaled_im, theta, vectoring=False)
    return saturate(x, 16), saturate(y, 16)


def product(sample, reference):
    real = sample[0] * reference[0] + sample[1] * reference[1]
    imag = sample[1] * reference[0] - sample[0] * reference[1]
    return real, imag


class PilotEngine:
    def __init__(self):
        self.memory = {}
        self.int_offset = 0
        self.int_found = 0
        self.fine_freq = 0
        self.timing_accumulator = 0
        self.timing_delta = 0
        self.pilot_ok = 0
        self.settle = 0
        self.history_valid = False
        self.history_mode = "2k"
        self.search_previous = None
        self.acquire = 0
        self.run = 0

    def set_run(self, run):
        self.run = run
        if not run:
            self.int_offset = 0
            self.int_found = 0
            self.fine_freq = 0
            self.timing_accumulator = 0
            self.pilot_ok = 0
            self.settle = 0
            self.history_valid = False
            self.search_previous = None

    def set_acquire(self, acquire):
        if acquire and not self.acquire:
            self.int_found = 0
            self.search_previous = None
        self.acquire = acquire

    def load(self, value):
        self.int_offset = signed(value, 8)
        self.int_found = 1
        self.settle = SETTLE_BUFFERS

    def buffer(self, bins, mode, move, sym_mode, guard):
        """One buffer: bins[b] = (re, im) for every bin. Returns what the engine outputs."""
        result = {"reads": [], "tps": [], "move": None}
        if not self.run or mode != sym_mode:
            self.history_valid = False
            self.search_previous = None
            return self.finish(result)

        size = tables.FFT_SIZE[mode]
        continual = len(tables.CONTINUAL[mode])
        tps = len(tables.TPS_CARRIERS[mode])
        carriers = generated.entries()
        compare = self.history_valid and self.history_mode == mode and self.settle == 0
        search = self.acquire and self.settle <= 1
        tps_on = compare and (not self.acquire or self.int_found)
        self.settle = max(self.settle - 1, 0)

        # carrier pass
        low = [0, 0]
        high = [0, 0]
        magnitude = 0
        order = list(range(continual)) + list(range(generated.TPS_FIRST, generated.TPS_FIRST + tps))
        for entry in order:
            frequency = generated.signed_frequency(mode, carriers[entry])
            address = frequency % size
            result["reads"].append(address)
            sample = tuple(int(value) for value in bins[address])
            if compare:
                reference = self.memory[entry]
                if move:
                    reference = rotate_reference(reference, frequency, move, mode)
                real, imag = product(sample, reference)
                real >>= PRODUCT_SHIFT
                imag >>= PRODUCT_SHIFT
                if entry < continual:
                    target = low if frequency <= 0 else high
                    target[0] += real
                    target[1] += imag
                    magnitude += abs(real) + abs(imag)
                elif tps_on:
                    last = entry == generated.TPS_FIRST + tps - 1
                    result["tps"].append((saturate(real, 24), int(last)))
            self.memory[entry] = sample
        self.history_valid = True
        self.history_mode = mode

        # search pass
        best = None
        if search:
            energies = []
            for offset in range(-SEARCH_RANGE, SEARCH_RANGE + 1):
                energy = 0
                for entry in range(continual):
                    frequency = generated.signed_frequency(mode, carriers[entry])
                    address = (frequency + offset) % size
                    result["reads"].append(address)
                    sample = bins[address]
                    energy += (int(sample[0]) ** 2 >> 8) + (int(sample[1]) ** 2 >> 8)
                energies.append(energy)
            best = energies.index(max(energies)) - SEARCH_RANGE
            result["energies"] = energies

        # update pass
        if compare:
            self.update_loops(low, high, magnitude, mode, guard)
            result["move"] = self.last_move
        else:
            self.pilot_ok = 0

        if search:
            if self.search_previous is not None and best == self.search_previous:
                if best == 0:
                    self.int_found = 1
                if best != 0:
                    self.int_offset = saturate(self.int_offset + best, 8)
                    self.settle = SETTLE_BUFFERS
                    self.search_previous = None
            else:
                self.search_previous = best
        else:
            self.search_previous = None
        result["best"] = best
        return self.finish(result)

    def update_loops(self, low, high, magnitude, mode, guard):
        self.last_move = None
        while not all(fits(value, 16) for value in low + high):
            low = [value >> 1 for value in low]
            high = [value >> 1 for value in high]
            magnitude >>= 1
        magnitude_low, _, angle_low = cordic(low[0], low[1], 0, vectoring=True)
        magnitude_high, _, angle_high = cordic(high[0], high[1], 0, vectoring=True)
        timing_error = signed(angle_high - angle_low, 16)
        common = signed(angle_low + ((timing_error * generated.centre_weight(mode)) >> 15), 16)
        self.pilot_ok = int(magnitude_low + magnitude_high >= magnitude)
        self.timing_error = timing_error
        self.common_phase = common
        if not self.pilot_ok or (self.acquire and not self.int_found):
            return

        step = (common * generated.frequency_gain(mode, guard)) >> 16
        self.fine_freq = saturate(self.fine_freq + step, 16)

        step = (timing_error * generated.timing_gain(mode)) >> 12
        accumulator = saturate(self.timing_accumulator + step, 20)
        if accumulator >= TIMING_STEP:
            accumulator -= TIMING_STEP
            self.timing_delta = -1
            self.last_move = -1
        elif accumulator <= -TIMING_STEP:
            accumulator += TIMING_STEP
            self.timing_delta = 1
            self.last_move = 1
        self.timing_accumulator = accumulator

    def finish(self, result):
        result.update({
            "int_offset": self.int_offset,
            "int_found": self.int_found,
            "fine_freq": self.fine_freq,
            "pilot_ok": self.pilot_ok,
            "timing_delta": self.timing_delta,
        })
        return result


def self_check():
    import numpy as np

    # cordic angles and gain
    for degrees in range(-179, 180, 7):
        angle = degrees * math.pi / 180
        x = int(round(30000 * math.cos(angle)))
        y = int(round(30000 * math.sin(angle)))
        magnitude, _, phase = cordic(x, y, 0, vectoring=True)
        assert abs(signed(phase - round(angle * 65536 / (2 * math.pi)), 16)) <= 8
        assert abs(magnitude - 1.6468 * 30000) < 30
    rng = np.random.default_rng(5)
    for trial in range(200):
        reference = (int(rng.integers(-23000, 23000)), int(rng.integers(-23000, 23000)))
        frequency = int(rng.integers(-3408, 3409))
        move = int(rng.integers(-8, 8))
        turned = rotate_reference(reference, frequency, move, "8k")
        exact = complex(*reference) * np.exp(2j * np.pi * frequency * move / 8192)
        assert abs(turned[0] - exact.real) < 16 and abs(turned[1] - exact.imag) < 16
    return True


if __name__ == "__main__":
    self_check()
    print("pilot_engine: self-check passed")
