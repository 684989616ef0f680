#!/usr/bin/env python3
import argparse
import filecmp
import importlib.util
import os
import subprocess
import sys
import tempfile
import traceback

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

import numpy as np

failures = []


def check(name, condition, detail=""):
    print("%s %s%s" % ("pass" if condition else "FAIL", name, (": " + detail) if detail and not condition else ""))
    if not condition:
        failures.append(name)


def load_tables(path):
    # a scratch copy replaces the tables for the generator as well
    spec = importlib.util.spec_from_file_location("model.dvbt_tables", path)
    module = importlib.util.module_from_spec(spec)
    sys.modules["model.dvbt_tables"] = module
    spec.loader.exec_module(module)
    return module


def check_tables(tables):
    try:
        tables.self_check()
        check("tables self-check", True)
    except AssertionError as error:
        line = traceback.extract_tb(error.__traceback__)[-1]
        check("tables self-check", False, "line %d: %s" % (line.lineno, line.line))


def window_spectrum(data, symbol):
    start = int(round(data.useful_starts[symbol]))
    samples = data.adc_i + 1j * data.adc_q
    return np.fft.fft(samples[start:start + data.fft_size])


def check_pilots(tables, signal):
    for mode in ("2k", "8k"):
        data = signal.generate(mode=mode, guard=2, symbols=2, seed=11)
        spectrum = window_spectrum(data, 1)
        bins = tables.carrier_bin(mode, np.array(tables.CONTINUAL[mode]))
        signs = 1 - 2 * tables.W[list(tables.CONTINUAL[mode])]
        check("%s continual pilot signs" % mode, np.all(np.sign(spectrum[bins].real) == signs))
        check("%s continual pilots real" % mode, np.all(np.abs(spectrum[bins].imag) < 0.05 * np.abs(spectrum[bins].real)))

        # tps and pilot amplitudes against the 4/3 boost
        tps_bins = tables.carrier_bin(mode, np.array(tables.TPS_CARRIERS[mode]))
        ratio = np.mean(np.abs(spectrum[bins])) / np.mean(np.abs(spectrum[tps_bins]))
        check("%s pilot boost" % mode, abs(ratio - 4 / 3) < 0.02, "ratio %.4f" % ratio)

        # unused bins stay empty
        used = tables.carrier_bin(mode, np.arange(tables.CARRIERS[mode]))
        empty = np.setdiff1d(np.arange(data.fft_size), used)
        level = np.max(np.abs(spectrum[empty])) / np.mean(np.abs(spectrum[bins]))
        check("%s guard band empty" % mode, level < 0.02, "level %.4f" % level)

        # guard is a copy of the end of the useful part
        start = int(round(data.useful_starts[1]))
        guard = tables.guard_length(mode, 2)
        head = data.samples[start - guard:start]
        tail = data.samples[start + data.fft_size - guard:start + data.fft_size]
        check("%s cyclic prefix" % mode, np.allclose(head, tail))


def check_offsets(tables, signal):
    data = signal.generate(mode="2k", guard=0, symbols=3, frequency_offset=3.0, start=500, seed=12)
    spectrum = window_spectrum(data, 1)
    bins = (tables.carrier_bin("2k", np.array(tables.CONTINUAL_2K)) + 3) % 2048
    signs = 1 - 2 * tables.W[list(tables.CONTINUAL_2K)]
    # three carriers of offset also turn the phase by 2 pi 3 (start + guard) / N
    turn = np.exp(-2j * np.pi * 3 * data.useful_starts[1] / 2048)
    check("integer offset and timing", np.all(np.sign((spectrum[bins] * turn).real) == signs))


def check_tps(tables, signal):
    fields = {"constellation": 1, "hierarchy": 2, "code_rate_hp": 3, "code_rate_lp": 4, "cell_id": 0}
    data = signal.generate(mode="2k", guard=3, symbols=70, first_symbol=67, tps_fields=fields, seed=13, snr_db=25.0)
    tps_bins = tables.carrier_bin("2k", np.array(tables.TPS_2K))
    previous = None
    bits = []
    for symbol in range(70):
        values = window_spectrum(data, symbol)[tps_bins]
        if previous is not None:
            bits.append(int(np.sum((values * np.conj(previous)).real) < 0))
        previous = values

    # symbols 68 and 69 of the run are s0 and s1 of frame 1 again; bits[0] is s0 of frame 1
    block = bits[0:68]
    check("tps sync word", tables.get_field(block, "sync") == tables.SYNC_WORD_INVERSE)
    check("tps frame number", tables.get_field(block, "frame") == 1)
    check("tps fields", all(tables.get_field(block, name) == value for name, value in fields.items()))
    check("tps parity", tables.bch_remainder(block[1:]) == 0)

    reference = np.sign(window_spectrum(data, 1)[tps_bins].real)
    expected = 1 - 2 * tables.W[list(tables.TPS_2K)]
    check("tps reference phase", np.all(reference == expected))


def check_samples(signal):
    data = signal.generate(mode="2k", guard=0, symbols=2, seed=14, snr_db=10.0)
    path = os.path.join(tempfile.mkdtemp(), "check.samples.hex")
    signal.write_samples(path, data, "check")
    back = signal.read_samples(path)
    check("sample file round trip", np.array_equal(back[:, 0], data.adc_i) and np.array_equal(back[:, 1], data.adc_q))
    rms = np.sqrt(np.mean(data.adc_i.astype(float) ** 2))
    check("adc level", 110 < rms < 140, "rms %.1f" % rms)


def check_cases():
    cases = os.path.join(ROOT, "tests", "cases")
    names = sorted(name for name in os.listdir(cases) if name.endswith(".hex"))
    if not names:
        check("committed cases present", False, "no files in tests/cases")
        return
    scratch = tempfile.mkdtemp()
    result = subprocess.run([sys.executable, os.path.join(ROOT, "model", "make_cases.py"), "--out", scratch],
                            capture_output=True, text=True)
    check("case generator runs", result.returncode == 0, result.stderr[-400:])
    for name in names:
        fresh = os.path.join(scratch, name)
        check("case %s reproduced" % name, os.path.exists(fresh) and filecmp.cmp(fresh, os.path.join(cases, name), shallow=False))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tables", default=os.path.join(ROOT, "model", "dvbt_tables.py"))
    parser.add_argument("--no-cases", action="store_true")
    arguments = parser.parse_args()

    tables = load_tables(arguments.tables)
    from model import dvbt_signal as signal

    check_tables(tables)
    check_pilots(tables, signal)
    check_offsets(tables, signal)
    check_tps(tables, signal)
    check_samples(signal)
    if not arguments.no_cases:
        check_cases()

    total = len(failures)
    print("check_model: %d failed" % total)
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main())
