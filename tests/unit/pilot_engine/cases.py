import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))

from model import dvbt_signal
from model import dvbt_tables as tables
from model import pilot_engine as engine_model

OP_BUFFER = 1
OP_LOAD = 2
OP_ABORT = 3
OP_BIST = 4
OP_RESET = 5
OP_END = 15

AMPLITUDE = 3000.0
NOISE = 150.0


class Channel:
    """Transmitter, channel and the rotator's corrections, seen after the transform."""

    def __init__(self, seed):
        self.rng = np.random.default_rng(seed)
        self.offset = 0
        self.frequency = 0
        self.phase = 0.0
        self.timing = 0.0
        self.drift = 0.0
        self.symbol = 0
        self.block = tables.encode_tps(0, {"constellation": 2, "cell_id": 0x21})
        self.state = None

    def cells(self, mode):
        symbol = self.symbol % 68
        if self.state is None or symbol == 0 or len(self.state) != len(tables.TPS_CARRIERS[mode]):
            self.state = dvbt_signal.tps_state_at(mode, self.block, symbol)
        elif self.block[symbol]:
            self.state = -self.state
        self.symbol += 1
        return dvbt_signal.symbol_carriers(mode, symbol, self.state, self.rng, 2)

    def buffer(self, mode, guard, int_offset, fine_freq, move, cells=None):
        """Bins of one symbol with the corrections that the rotator applied to it."""
        length = tables.symbol_length(mode, guard)
        if cells is None:
            cells = self.cells(mode)
        residual = (self.frequency - fine_freq) * 2.0 ** -24
        self.phase += 2 * np.pi * residual * length
        self.timing += self.drift + move
        noise = self.noise(mode)
        return self.render(mode, cells, self.offset - int_offset, self.timing, noise), cells

    def noise(self, mode):
        size = tables.FFT_SIZE[mode]
        return NOISE * (self.rng.normal(size=size) + 1j * self.rng.normal(size=size))

    def render(self, mode, cells, shift, timing, noise, move=0):
        """A window move turns every bin, noise included, by 2 pi f move / N."""
        size = tables.FFT_SIZE[mode]
        bins = np.zeros(size, dtype=complex)
        carriers = np.arange(len(cells))
        positions = (carriers - tables.KMAX[mode] // 2 + shift) % size
        frequency = np.where(positions < size // 2, positions, positions - size)
        bins[positions] = cells * np.exp(1j * (self.phase + 2 * np.pi * frequency * timing / size))
        bins = bins * AMPLITUDE + noise
        every = np.arange(size)
        bins = bins * np.exp(2j * np.pi * np.where(every < size // 2, every, every - size) * move / size)
        real = np.clip(np.rint(bins.real), -32768, 32767).astype(np.int64)
        imag = np.clip(np.rint(bins.imag), -32768, 32767).astype(np.int64)
        return np.stack([real, imag], axis=1)


class Bench:
    def __init__(self):
        self.model = engine_model.PilotEngine()
        self.ops = []
        self.expected = []
        self.results = []
        self.delayed = []

    def load(self, value):
        self.model.load(value)
        self.ops.append((OP_LOAD << 28) | (value & 0xFF))

    def abort(self, bins, mode, guard, cycles, reset=False):
        """A buffer cut short by run falling, or by a reset, after the given number of cycles."""
        self.model.set_run(0)
        if reset:
            self.model = engine_model.PilotEngine()
        header = ((OP_RESET if reset else OP_ABORT) << 28) | (cycles << 16) | (1 << 12) | (guard << 9)
        header |= (int(mode == "8k") << 8) | int(mode == "8k")
        self.ops.append(header)
        self.ops += [((int(re) & 0xFFFF) << 16) | (int(im) & 0xFFFF) for re, im in bins]

    def buffer(self, bins, mode, move, sym_mode, guard, acquire, run):
        model = self.model
        model.set_run(run)
        model.set_acquire(acquire)
        result = model.buffer([tuple(pair) for pair in bins], mode, move, sym_mode, guard)
        header = (OP_BUFFER << 28) | (run << 12) | (acquire << 11) | (guard << 9)
        header |= (int(sym_mode == "8k") << 8) | ((move & 0xF) << 4) | int(mode == "8k")
        self.ops.append(header)
        self.ops += [((int(re) & 0xFFFF) << 16) | (int(im) & 0xFFFF) for re, im in bins]
        moves = 0 if result["move"] is None else 1
        self.expected.append((len(result["reads"]) << 8) | len(result["tps"]))
        self.expected += list(result["reads"])
        self.expected += [(last << 24) | (value & 0xFFFFFF) for value, last in result["tps"]]
        state = ((result["int_offset"] & 0xFF) << 24) | (result["int_found"] << 23) | (result["pilot_ok"] << 22)
        state |= (moves << 20) | ((result["timing_delta"] & 0xF) << 16) | (result["fine_freq"] & 0xFFFF)
        self.expected.append(state)
        self.results.append(result)
        return result


def run_sequence(bench, channel, mode, guard, count, acquire, run=1, sym_mode=None, forced_move=None):
    """count buffers in closed loop: corrections reach the signal two buffers late."""
    sym_mode = sym_mode or mode
    for index in range(count):
        applied = bench.delayed[-2] if len(bench.delayed) >= 2 else (0, 0, 0)
        move = applied[2] if forced_move is None else forced_move
        bins, _ = channel.buffer(mode, guard, applied[0], applied[1], move)
        result = bench.buffer(bins, mode, move, sym_mode, guard, acquire, run)
        issued = result["move"] or 0
        bench.delayed.append((result["int_offset"], result["fine_freq"], issued))


def directed_move(bench, channel, mode, guard):
    """A symbol repeated with a window move of +1 and then -1: products as without the move."""
    model = bench.model
    channel.drift = 0.0
    bins, cells = channel.buffer(mode, guard, model.int_offset, model.fine_freq, 0)
    bench.buffer(bins, mode, 0, mode, guard, 0, 1)
    shift = channel.offset - model.int_offset
    for move in (1, -1):
        noise = channel.noise(mode)
        plain = channel.render(mode, cells, shift, channel.timing, noise)
        moved = channel.render(mode, cells, shift, channel.timing, noise, move)
        channel.timing += move
        saved = dict(model.__dict__, memory=dict(model.memory))
        reference = model.buffer([tuple(pair) for pair in plain], mode, 0, mode, guard)
        plain_error = model.timing_error
        model.__dict__.update(saved)
        result = bench.buffer(moved, mode, move, mode, guard, 0, 1)
        assert result["move"] is None
        assert abs(model.timing_error - plain_error) < 16, (model.timing_error, plain_error)
        assert len(result["tps"]) == len(reference["tps"]) > 0
        for (value, _), (expected, _) in zip(result["tps"], reference["tps"]):
            assert abs(value - expected) <= max(64, abs(expected) >> 6), (value, expected)
    bench.delayed += [(model.int_offset, model.fine_freq, 0)] * 3


def build():
    bench = Bench()
    channel = Channel(11)

    # 2k acquisition: offset of +3 carriers and a residual frequency
    channel.offset = 3
    channel.frequency = 300
    run_sequence(bench, channel, "2k", 0, 7, acquire=1)
    assert bench.model.int_offset == 3 and bench.model.int_found == 1

    # tracking with a timing drift of a quarter sample per symbol
    channel.drift = 0.25
    run_sequence(bench, channel, "2k", 0, 12, acquire=0)
    assert any(result["move"] for result in bench.results[-12:])
    assert abs(bench.model.fine_freq - channel.frequency) <= 12

    # window moves that the reference rotation must take out
    directed_move(bench, channel, "2k", 0)

    # a reset inside an acquisition buffer, then acquisition again
    bins, _ = channel.buffer("2k", 0, bench.model.int_offset, bench.model.fine_freq, 0)
    bench.abort(bins, "2k", 0, 700, reset=True)
    bench.delayed += [(0, 0, 0)] * 2
    run_sequence(bench, channel, "2k", 0, 5, acquire=1)
    assert bench.model.int_offset == 3 and bench.model.int_found == 1
    bench.delayed += [(3, bench.model.fine_freq, 0)] * 2
    run_sequence(bench, channel, "2k", 0, 3, acquire=0)

    # a buffer of the wrong mode, run low, then a warm start
    run_sequence(bench, channel, "2k", 0, 1, acquire=0, sym_mode="8k")
    run_sequence(bench, channel, "2k", 0, 1, acquire=0, run=0)
    bench.load(3)
    bench.delayed += [(3, 0, 0)] * 2
    channel.drift = 0.0
    run_sequence(bench, channel, "2k", 2, 5, acquire=0)

    # run falling inside a buffer, then a cold 8k acquisition, offset of -5 carriers
    bins, _ = channel.buffer("2k", 2, bench.model.int_offset, bench.model.fine_freq, 0)
    bench.abort(bins, "2k", 2, 300)
    bench.delayed += [(0, 0, 0)] * 2
    channel.offset = -5
    channel.frequency = -150
    run_sequence(bench, channel, "8k", 3, 6, acquire=1)
    assert bench.model.int_offset == -5 and bench.model.int_found == 1

    bench.ops.append(OP_BIST << 28)
    bench.ops.append(OP_END << 28)
    return bench


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    bench = build()
    with open(os.path.join(arguments.out, "stimulus.hex"), "w") as out:
        out.writelines("%08x\n" % word for word in bench.ops)
    with open(os.path.join(arguments.out, "expected.hex"), "w") as out:
        out.writelines("%08x\n" % word for word in bench.expected)
    moves = sum(1 for result in bench.results if result["move"])
    tps = sum(len(result["tps"]) for result in bench.results)
    print("pilot_engine cases: %d buffers, %d TPS products, %d timing moves, final fine_freq %d"
          % (len(bench.results), tps, moves, bench.model.fine_freq))


if __name__ == "__main__":
    main()
