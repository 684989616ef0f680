#!/usr/bin/env python3
import argparse

import numpy as np

import fft_engine

CARRIERS = {False: 1705, True: 6817}


def ofdm_symbol(mode_8k, rms, generator):
    """N rotator samples of one DVB-T-like symbol: 64-QAM carriers, every 12th a BPSK pilot at 4/3."""
    n = fft_engine.size(mode_8k)
    carriers = CARRIERS[mode_8k]
    levels = 2 * generator.integers(0, 8, (2, carriers)) - 7
    values = (levels[0] + 1j * levels[1]) / np.sqrt(42.0)
    pilots = np.arange(carriers) % 12 == 0
    values[pilots] = 4.0 / 3.0 * (2 * generator.integers(0, 2, pilots.sum()) - 1)
    spectrum = np.zeros(n, dtype=complex)
    spectrum[(np.arange(carriers) - carriers // 2) % n] = values
    signal = np.fft.ifft(spectrum)
    signal *= rms / np.sqrt(np.mean(np.abs(signal) ** 2))
    samples_i = np.clip(np.round(signal.real), -2048, 2047).astype(np.int64)
    samples_q = np.clip(np.round(signal.imag), -2048, 2047).astype(np.int64)
    return samples_i, samples_q


def levels(mode_8k, rms, symbols):
    n = fft_engine.size(mode_8k)
    carriers = (np.arange(CARRIERS[mode_8k]) - CARRIERS[mode_8k] // 2) % n
    gain = 2.0 ** (fft_engine.INPUT_SHIFT - sum(fft_engine.STAGE_SHIFTS[mode_8k]))
    peak = np.zeros(fft_engine.stages(mode_8k), dtype=np.int64)
    ratios = []
    for seed in range(symbols):
        samples_i, samples_q = ofdm_symbol(mode_8k, rms, np.random.default_rng(seed))
        re, im = fft_engine.load(samples_i, samples_q)
        stage_peaks = []
        re, im = fft_engine.transform_positions(re, im, mode_8k, peaks=stage_peaks)
        re, im = fft_engine.bins_from_positions(re, im, mode_8k)
        peak = np.maximum(peak, stage_peaks)
        exact = np.fft.fft(samples_i + 1j * samples_q) * gain
        error = (re + 1j * im) - exact
        ratios.append(np.mean(np.abs(exact[carriers]) ** 2) / np.mean(np.abs(error[carriers]) ** 2))
    return peak, 10.0 * np.log10(np.mean(ratios))


def main():
    parser = argparse.ArgumentParser(description="peak magnitude after every stage and carrier SNR of the fixed-point transform")
    parser.add_argument("--symbols", type=int, default=4)
    arguments = parser.parse_args()
    for mode_8k in (False, True):
        for exponent in (8.0, 8.5, 9.0, 9.5):
            peak, snr = levels(mode_8k, 2.0 ** exponent, arguments.symbols)
            label = "8K" if mode_8k else "2K"
            stages = " ".join(f"{value:5d}" for value in peak)
            print(f"{label} rms 2^{exponent:.1f}  snr {snr:5.1f} dB  peaks {stages}")


if __name__ == "__main__":
    main()
