#!/usr/bin/env python3
import math
import os
import sys
import types

# Importing the model must leave no bytecode caches in the checkout.
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import numpy as np

import gen_cases
from ofdr import ideal, system

SEED = 7300
SWEEPS = 8
DELAYS = (64, 20)
START_PHASE = 1000.0
FIRST_BIN = 40
LAST_BIN = 440
DENSITY = 16                      # scatterers per bin
MARGIN = 4                        # segments kept clear of the section ends
CODES_PER_RADIAN = 32768 / math.pi


# STIMULUS

def advance_for(delay):
    """Phase advance per pair that puts 1,024 + delay crossings between the record starts."""
    return gen_cases.STEP * (1024 + delay + 0.5) / 1024


def continuous_scatter(rng):
    count = DENSITY * (LAST_BIN - FIRST_BIN + 1)
    positions = rng.uniform(FIRST_BIN - 0.5, LAST_BIN + 0.5, count)
    amplitudes = (rng.normal(size=count) + 1j * rng.normal(size=count)) / math.sqrt(2 * DENSITY)
    return types.SimpleNamespace(reflectors=[(float(nu), rho * np.eye(2))
                                             for nu, rho in zip(positions, amplitudes)])


def centred_scatter(rng):
    reflectors = []
    for n in range(FIRST_BIN, LAST_BIN + 1):
        rho = (rng.normal() + 1j * rng.normal()) / math.sqrt(2)
        reflectors.append((float(n), rho * np.eye(2)))
    return types.SimpleNamespace(reflectors=reflectors)


# RETARDANCE READING

def inside(codes):
    return np.asarray(codes)[FIRST_BIN + 1 + MARGIN:LAST_BIN + 1 - MARGIN]


def model_retardance(data, phases, words, delay):
    result = system.sweep(data[0], data[1], phases, words, gen_cases.STEP, gen_cases.TAPS)
    if result.status != "good":
        sys.exit("sweep aborted: %s" % result.status)
    if result.d != delay:
        sys.exit("tracker gave d = %d, wanted %d" % (result.d, delay))
    return inside([word >> 16 for word in result.results]), result.track


def float_retardance(fibre, track, coefficients):
    """The same sweep without quantization, sampled exactly on the grid of each record."""
    window = np.array(coefficients + coefficients[::-1], dtype=float) / 65535.0
    frequencies = np.array([nu for nu, _ in fibre.reflectors])
    matrices = np.array([h for _, h in fibre.reflectors])
    spectra = []
    for state in range(2):
        grid = track.records[state][0].grid + np.arange(1024)
        tones = np.exp(2j * math.pi * np.outer(grid, frequencies) / 1024)
        for detector in range(2):
            signal = np.real(tones @ matrices[:, detector, state])
            spectra.append(np.fft.rfft(signal * window)[:512] / 1024)
    trace, determinant = ideal.jones_products(spectra, track.d)
    codes, _, _, _ = ideal.retardance_pdl(trace, determinant)
    return inside(codes)


def report(name, codes):
    median = float(np.median(np.concatenate(codes)))
    print("FIGURE %s_code %.0f" % (name, median))
    print("FIGURE %s_rad %.3f" % (name, median / CODES_PER_RADIAN))


# SWEEPS

def main():
    hann = gen_cases.window_coefficients()
    flat = [65535] * 512
    windows = {"hann": hann, "flat": flat}
    words = {name: gen_cases.window_words(values) for name, values in windows.items()}

    for delay in DELAYS:
        readings = {}
        floating = {}
        for index in range(SWEEPS):
            rng = np.random.default_rng(SEED + 100 * delay + index)
            advance = advance_for(delay)
            true_phase, phases = gen_cases.phase_track(rng, advance, advance, START_PHASE)
            fibres = {"continuous": continuous_scatter(rng), "centred": centred_scatter(rng)}

            for kind, fibre in fibres.items():
                data = gen_cases.adc_samples(rng, fibre, true_phase, gen_cases.STEP)
                for name in windows:
                    codes, track = model_retardance(data, phases, words[name], delay)
                    readings.setdefault((kind, name), []).append(codes)

                    # one sweep per case in floating point
                    if index == 0:
                        floating[(kind, name)] = [float_retardance(fibre, track, windows[name])]

            offset = track.records[1][0].grid - track.records[0][0].grid
            print("sweep %d: advance %.2f, record offset %d grid steps, q = %d, d = %d"
                  % (index, advance, offset, offset // 1024, track.d))

        print("FIGURE d%d_reported %d" % (delay, track.d))
        print("FIGURE d%d_q %d" % (delay, offset // 1024))
        for (kind, name), codes in readings.items():
            report("%s_%s_d%d" % (kind, name, delay), codes)
            sweep_medians = [np.median(c) for c in codes]
            print("FIGURE %s_%s_d%d_sweep_min_code %.0f" % (kind, name, delay, min(sweep_medians)))
            print("FIGURE %s_%s_d%d_sweep_max_code %.0f" % (kind, name, delay, max(sweep_medians)))
        for (kind, name), codes in floating.items():
            report("float_%s_%s_d%d_sweep0" % (kind, name, delay), codes)
            report("model_%s_%s_d%d_sweep0" % (kind, name, delay), readings[(kind, name)][:1])


if __name__ == "__main__":
    main()
