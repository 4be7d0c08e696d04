import argparse
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from ofdr import chan, ideal, system, tracker
from ofdr.tables import lagrange_table

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
UNITS = os.path.join(CASES, "units")

STEP = 980
TAPS = 4
ADC_MAX = (1 << 13) - 1
ADC_FILL = 0.9
ADC_NOISE = 1.5
PHASE_NOISE = 1.5
SWEEP_PAIRS = 2048
CONDITION = 20
SPECTRUM_LIMIT = 4
RET_LIMIT = 100
PDL_LIMIT = 20
PRODUCT_SEGMENTS = [
    (121, "diag(4,1)", 0, round(20 * math.log10(4) * 256)),
    (181, "diag(1,-1)", 32768, 0),
    (241, "half-wave", 32768, 0),
]


# HEX FILES

def write_hex(path, words, bits):
    digits = (bits + 3) // 4
    mask = (1 << bits) - 1
    with open(path, "w") as handle:
        for word in words:
            handle.write("%0*x\n" % (digits, word & mask))


def fields(values, bits):
    """Concatenate values, first one in the most significant field."""
    word = 0
    for value in values:
        word = (word << bits) | (value & ((1 << bits) - 1))
    return word


# WINDOW TABLE

def window_coefficients():
    """Symmetric Hann over 1,024 points with a half-point offset, w[j] = w[1023-j]."""
    return [int(math.floor(65535 * (0.5 - 0.5 * math.cos(2 * math.pi * (j + 0.5) / 1024)) + 0.5))
            for j in range(512)]


def window_words(coefficients):
    return [(coefficients[2 * j + 1] << 16) | coefficients[2 * j] for j in range(256)]


def window_for_point(coefficients, k):
    return coefficients[k if k < 512 else 1023 - k]


# UNIT VECTORS

def unit_record(rng, coefficients, taps):
    """Interpolated and windowed record of a few tones near full scale."""
    length = chan.RECORD_POINTS + taps
    n = np.arange(length)
    signal = np.zeros(length)
    for _ in range(5):
        signal += rng.uniform(0.1, 0.25) * np.cos(2 * np.pi * rng.uniform(3, 400) * n / 1024
                                                  + rng.uniform(0, 2 * np.pi))
    signal += rng.normal(0, 0.002, length)
    samples = [int(v) for v in np.clip(np.round(signal * ADC_MAX), -ADC_MAX - 1, ADC_MAX)]
    points = []
    for k in range(chan.RECORD_POINTS):
        frac = int(rng.integers(0, 64))
        y = chan.interpolate(samples[k:k + taps], frac, taps)
        points.append(chan.window(y, window_for_point(coefficients, k)))
    return points


def saturating_record(rng):
    """Record near full scale that saturates the butterfly outputs of the first passes."""
    points = []
    for k in range(chan.RECORD_POINTS):
        level = 32767 if k < 512 else -32768
        points.append(int(np.clip(level + rng.integers(-64, 64), -32768, 32767)))
    return points


def write_fft_units(directory, points):
    os.makedirs(directory, exist_ok=True)
    capture = chan.pack(points)
    banks = chan.load(capture)
    pass_images = chan.fft_dif_512(banks, images=True)
    chan.real_split(banks)
    write_hex(os.path.join(directory, "fft_in.hex"), capture, 64)
    for s, images in enumerate(pass_images):
        for b in range(2):
            write_hex(os.path.join(directory, "fft_pass%d_bank%d.hex" % (s, b)), images[b], 32)
    final = chan.bank_images(banks)
    for b in range(2):
        write_hex(os.path.join(directory, "fft_out_bank%d.hex" % b), final[b], 32)
    write_hex(os.path.join(directory, "bins.hex"), [chan.word32(v) for v in chan.bins(banks)], 32)


def write_split_units(rng):
    """Real split alone on random full-range bank contents."""
    banks = [[(int(rng.integers(-32768, 32768)), int(rng.integers(-32768, 32768)))
              for _ in range(chan.BANK_WORDS)] for _ in range(2)]
    before = chan.bank_images(banks)
    chan.real_split(banks)
    after = chan.bank_images(banks)
    for b in range(2):
        write_hex(os.path.join(UNITS, "split_in_bank%d.hex" % b), before[b], 32)
        write_hex(os.path.join(UNITS, "split_out_bank%d.hex" % b), after[b], 32)


def interp_case_words(rng, coefficients, taps, count):
    words = []
    for _ in range(count):
        samples = [int(v) for v in rng.integers(-ADC_MAX - 1, ADC_MAX + 1, taps)]
        if rng.random() < 0.1:
            samples = [int(rng.choice([-ADC_MAX - 1, ADC_MAX])) for _ in range(taps)]
        frac = int(rng.integers(0, 64))
        w = int(rng.integers(0, 65536)) if rng.random() < 0.7 else int(rng.choice(coefficients))
        y = chan.interpolate(samples, frac, taps)
        v = chan.window(y, w)
        padded = [0] * (8 - taps) + samples[::-1]
        words.append(fields(padded + [frac, w, y, v], 16))
    return words


def write_units(coefficients):
    rng = np.random.default_rng(2024)
    write_fft_units(UNITS, unit_record(rng, coefficients, TAPS))
    write_fft_units(os.path.join(UNITS, "saturate"), saturating_record(rng))
    write_split_units(rng)
    for taps in range(2, 9):
        suffix = "" if taps == TAPS else "_taps%d" % taps
        write_hex(os.path.join(UNITS, "interp_cases%s.hex" % suffix),
                  interp_case_words(rng, coefficients, taps, 512), 192)
        table = lagrange_table(taps)
        write_hex(os.path.join(UNITS, "lagrange_taps%d.hex" % taps),
                  [fields([0] * (8 - taps) + row[::-1], 16) for row in table], 128)


# PHASE TRACK

def phase_track(rng, advance_start, advance_end, start, jump=None):
    """True unwrapped k-clock phase per pair and the 16-bit phase the front end reports."""
    pairs = np.arange(SWEEP_PAIRS)
    advance = advance_start + (advance_end - advance_start) * pairs / (SWEEP_PAIRS - 1)
    advance = advance + rng.normal(0, 0.5, SWEEP_PAIRS)
    advance[0] = 0.0
    true = start + np.cumsum(advance)
    if jump is not None:
        pair, size = jump
        true[pair:] += size
    reported = np.round(true + rng.normal(0, PHASE_NOISE, SWEEP_PAIRS)).astype(np.int64) % 65536
    return true, [int(v) for v in reported]


# FIBRE

def rotation(theta):
    c, s = math.cos(theta), math.sin(theta)
    return np.array([[c, -s], [s, c]], dtype=complex)


def retarder(delta, theta):
    r = rotation(theta)
    return r @ np.diag([np.exp(0.5j * delta), np.exp(-0.5j * delta)]) @ r.T


def polarizer(loss_db, theta):
    r = rotation(theta)
    return r @ np.diag([1.0, 10 ** (-loss_db / 20)]) @ r.T


class Fibre:
    """Reflectors at beat frequencies nu (bins) with round-trip Jones matrices H (detector x state)."""

    def __init__(self, rng, segments, background=0.01):
        self.rng = rng
        self.reflectors = []
        self.forward = []
        c = retarder(rng.uniform(0, math.pi), rng.uniform(0, math.pi))
        for n in range(512):
            local = retarder(rng.normal(0, background), rng.uniform(0, math.pi))
            for first, last, element in segments:
                if first <= n <= last:
                    local = element
            c = local @ c
            self.forward.append(c)

    def round_trip(self, nu):
        c = self.forward[int(nu)]
        return c.T @ c

    def reflector(self, nu, amplitude):
        phase = np.exp(2j * math.pi * self.rng.uniform())
        self.reflectors.append((nu, amplitude * phase * self.round_trip(nu)))

    # One scatterer on each bin centre, which the state-1 rotation makes exact.
    def rayleigh(self, first, last, level):
        for n in range(first, last + 1):
            rho = level * (self.rng.normal() + 1j * self.rng.normal()) / math.sqrt(2)
            self.reflectors.append((float(n), rho * self.round_trip(n)))


def kernel(coefficients, m):
    """Spectrum of the window at offset m bins, normalized as the model's bins."""
    w = np.array(coefficients + coefficients[::-1], dtype=float) / 65536.0
    k = np.arange(1024)
    return np.sum(w * np.exp(2j * math.pi * m * k / 1024)) / 1024


def add_product_pair(fibre, coefficients, n, product, b, first_grid, d):
    """Reflectors at bins n-1 and n so that M(n) adj(M(n-1)) = product * det(b)."""
    targets = (b, product @ b)
    k0 = kernel(coefficients, 0)
    k1 = kernel(coefficients, 1)
    km = kernel(coefficients, -1)
    h = [np.zeros((2, 2), complex), np.zeros((2, 2), complex)]
    for state in range(2):
        tilt = np.exp(2j * math.pi * d / 1024) if state else 1.0
        equations = np.array([[k0, k1 * tilt], [km / tilt, k0]])
        for detector in range(2):
            rhs = np.array([targets[0][detector, state], targets[1][detector, state]])
            solved = np.linalg.solve(equations, rhs)
            h[0][detector, state] = solved[0]
            h[1][detector, state] = solved[1]
    for offset, nu in enumerate((n - 1, n)):
        fibre.reflectors.append((float(nu), h[offset] * np.exp(-2j * math.pi * nu * first_grid / 1024)))


# ADC SAMPLES

def adc_samples(rng, fibre, true_phase, step):
    """Two 14-bit detector streams; state 0 on pairs 0..1023, state 1 on 1024..2047."""
    x = (true_phase - true_phase[0]) / step
    state = (np.arange(SWEEP_PAIRS) >= 1024).astype(int)
    signal = np.zeros((2, SWEEP_PAIRS))
    for nu, h in fibre.reflectors:
        tone = np.exp(2j * math.pi * nu * x / 1024)
        for detector in range(2):
            signal[detector] += np.real(h[detector, state] * tone)
    offset = np.array([[rng.uniform(-0.02, 0.02)], [rng.uniform(-0.02, 0.02)]])
    scale = ADC_FILL * ADC_MAX / np.max(np.abs(signal))
    codes = np.round(scale * signal + offset * ADC_MAX + rng.normal(0, ADC_NOISE, signal.shape))
    codes = np.clip(codes, -ADC_MAX - 1, ADC_MAX).astype(int)
    return [[int(v) & 0x3FFF for v in codes[0]], [int(v) & 0x3FFF for v in codes[1]]]


# SWEEPS

def fibre_connectors(rng):
    fibre = Fibre(rng, [(80, 120, retarder(0.15, 0.4)), (150, 160, polarizer(0.4, 1.1))])
    fibre.reflector(30.0, 2.0)
    fibre.rayleigh(60, 200, 0.25)
    fibre.reflector(260.0, 1.5)
    fibre.reflector(330.4, 0.8)
    return fibre


def fibre_long_section(rng):
    fibre = Fibre(rng, [(40, 90, retarder(0.05, 1.3)), (120, 125, polarizer(1.0, 0.2)),
                        (200, 240, retarder(0.3, 2.5))])
    fibre.rayleigh(25, 300, 0.2)
    fibre.reflector(350.0, 2.5)
    return fibre


def fibre_discrete(rng):
    fibre = Fibre(rng, [(60, 70, retarder(0.5, 0.7)), (160, 165, polarizer(2.0, 2.0))], 0.05)
    for nu in (20.0, 45.5, 90.0, 130.25, 180.0, 210.0, 240.75, 290.0):
        fibre.reflector(nu, rng.uniform(0.5, 2.0))
    fibre.rayleigh(300, 380, 0.3)
    return fibre


def fibre_far(rng):
    fibre = Fibre(rng, [(300, 360, retarder(0.1, 0.9)), (400, 405, polarizer(0.8, 0.5))])
    fibre.reflector(100.0, 1.0)
    fibre.rayleigh(250, 450, 0.25)
    fibre.reflector(470.0, 1.5)
    return fibre


def fibre_products(rng, coefficients, first_grid, d):
    fibre = Fibre(rng, [])
    fibre.reflector(40.0, 0.5)
    fibre.rayleigh(250, 300, 0.1)
    half_wave = retarder(math.pi, 0.5)
    for n, product in ((121, np.diag([4.0, 1.0])), (181, np.diag([1.0, -1.0])), (241, half_wave)):
        b = retarder(rng.uniform(0, 1), rng.uniform(0, math.pi)) * rng.uniform(1.5, 2.0)
        add_product_pair(fibre, coefficients, n, product, b, first_grid, d)
    return fibre


SWEEPS = [
    dict(kind="connectors", text="connectors and a bin-centred Rayleigh section with a birefringent and a PDL segment",
         fibre=fibre_connectors, advance=(995.0, 1008.0), start=1234.0),
    dict(kind="long_section", text="long bin-centred Rayleigh section with two birefringent segments and a PDL segment",
         fibre=fibre_long_section, advance=(1010.0, 992.0), start=40000.0),
    dict(kind="discrete_reflectors", text="discrete reflectors on and between bins, strong PDL segment",
         fibre=fibre_discrete, advance=(990.0, 1012.0), start=65000.0),
    dict(kind="far_section", text="far section up to bin 470 with a birefringent and a PDL segment",
         fibre=fibre_far, advance=(1000.0, 1003.0), start=20000.0),
    dict(kind="jones_products", text="segments with M(n) adj(M(n-1)) at diag(4,1) (n=121), diag(1,-1) (n=181) "
              "and a half-wave retarder (n=241)",
         fibre=None, advance=(998.0, 1004.0), start=777.0),
    dict(kind="short_record", text="phase advance too small for 1,024 positions in a state",
         fibre=fibre_connectors, advance=(950.0, 952.0), start=5000.0),
    dict(kind="phase_jump", text="phase jump of 3,200 units at pair 1500",
         fibre=fibre_connectors, advance=(998.0, 1002.0), start=3000.0, jump=(1500, 3200.0)),
    dict(kind="late_state1_record", text="faster k-clock, state 1 record starts more grid steps later",
         fibre=fibre_long_section, advance=(1024.0, 1030.0), start=12345.0),
]


def stimulus_words(data, phases):
    return [(phases[i] << 32) | (data[1][i] << 16) | data[0][i] for i in range(SWEEP_PAIRS)]


def make_sweep(index, spec, coefficients, words):
    rng = np.random.default_rng(1000 + index)
    true, phases = phase_track(rng, spec["advance"][0], spec["advance"][1], spec["start"],
                               spec.get("jump"))
    if spec["fibre"] is None:
        track = tracker.track(phases, STEP, TAPS)
        fibre = fibre_products(rng, coefficients, track.records[0][0].grid, track.d)
    else:
        fibre = spec["fibre"](rng)
    data = adc_samples(rng, fibre, true, STEP)
    result = system.sweep(data[0], data[1], phases, words, STEP, TAPS)
    return data, phases, result


def jones_word(segment):
    (tr, ti), (dr, di), ed = segment
    return fields([tr, ti], 35) << 80 | fields([dr, di], 37) << 6 | ed


def write_sweep(index, spec, data, phases, result):
    prefix = os.path.join(CASES, "sweep%d" % index)
    write_hex(prefix + "_stim.hex", stimulus_words(data, phases), 48)
    if result.status == "good":
        write_hex(prefix + "_expect.hex", result.results, 32)
        positions = [fields([c.pair, c.mu], 16) for record in result.track.records for c in record]
        write_hex(prefix + "_positions.hex", positions, 32)
        write_hex(prefix + "_bins.hex", [chan.word32(v) for s in result.spectra for v in s], 32)
        write_hex(prefix + "_jones.hex", [jones_word(s) for s in result.segments], 152)
        outcome = "good"
    else:
        outcome = result.status
    with open(prefix + "_info.txt", "w") as handle:
        handle.write("%s %d %s\n" % (spec["kind"], result.d, outcome))


# FLOAT COMPARISON

def conditioned(x, d, l1, l2):
    """Segments whose smaller eigenvalue stands well above the bin quantization."""
    n = np.arange(512)
    r = np.exp(-2j * math.pi * ((d * n) % 1024) / 1024)
    size = np.abs(x[0]) + np.abs(x[1]) + np.abs(x[2] * r) + np.abs(x[3] * r)
    size_previous = np.concatenate(([2.0], size[:-1]))
    smaller = np.minimum(np.abs(l1), np.abs(l2))
    return smaller > CONDITION * (size + size_previous)


def check(sweeps, words):
    failures = []
    print("Model against the floating-point chain. Spectra in LSB, against the float chain with")
    print("the same 6-bit fractions and with exact fractions. Segments: those whose smaller")
    print("eigenvalue exceeds %d times the summed bin magnitudes of M(n) and M(n-1)." % CONDITION)
    print("Retardance error in codes (pi = 32768), PDL error in 1/256 dB.")
    print("sweep    d  spectrum  exact-mu  segments  ret med  ret p90  ret max  pdl med  pdl p90  pdl max")
    for index, (spec, data, phases, result) in enumerate(sweeps):
        if result.status != "good":
            continue
        x, ret, pdl, l1, l2 = ideal.sweep(data[0], data[1], phases, words, STEP, result.track, TAPS)
        x_exact = ideal.spectra(data[0], data[1], phases, words, STEP, result.track, TAPS, True)
        model_x = [np.array([complex(*v) for v in s]) for s in result.spectra]
        spectrum_error = max(np.max(np.abs(model_x[c] - x[c])) for c in range(4))
        exact_error = max(np.max(np.abs(model_x[c] - x_exact[c])) for c in range(4))
        model_ret = np.array([w >> 16 for w in result.results], dtype=float)
        model_pdl = np.array([w & 0xFFFF for w in result.results], dtype=float)
        good = conditioned(x, result.d, l1, l2)
        ret_error = np.abs(model_ret - ret)[good]
        pdl_error = np.abs(model_pdl - pdl)[good]
        print("%5d  %3d  %8.2f  %8.2f  %8d  %7.0f  %7.0f  %7.0f  %7.0f  %7.0f  %7.0f"
              % (index, result.d, spectrum_error, exact_error, np.count_nonzero(good),
                 np.median(ret_error), np.percentile(ret_error, 90), np.max(ret_error),
                 np.median(pdl_error), np.percentile(pdl_error, 90), np.max(pdl_error)))
        if spectrum_error > SPECTRUM_LIMIT or np.count_nonzero(good) < 5:
            failures.append("sweep %d spectra" % index)
        if np.median(ret_error) > RET_LIMIT or np.median(pdl_error) > PDL_LIMIT:
            failures.append("sweep %d segments" % index)
        if spec["fibre"] is None:
            for n, name, ret_expected, pdl_expected in PRODUCT_SEGMENTS:
                print("         segment %d %s: model ret %d pdl %d, float ret %.0f pdl %.0f, "
                      "exact ret %d pdl %d"
                      % (n, name, model_ret[n], model_pdl[n], ret[n], pdl[n],
                         ret_expected, pdl_expected))
                if abs(model_ret[n] - ret_expected) > 2 * RET_LIMIT or abs(model_pdl[n] - pdl_expected) > PDL_LIMIT:
                    failures.append("sweep %d segment %d" % (index, n))
    if failures:
        print("CHECK FAILED: " + ", ".join(failures))
        return False
    print("check passed: spectra within %d LSB, median segment errors within %d codes and %d/256 dB"
          % (SPECTRUM_LIMIT, RET_LIMIT, PDL_LIMIT))
    return True


# MAIN

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()

    coefficients = window_coefficients()
    words = window_words(coefficients)
    os.makedirs(CASES, exist_ok=True)
    write_hex(os.path.join(CASES, "window.hex"), words, 32)
    write_hex(os.path.join(CASES, "params.hex"), [STEP, TAPS], 16)
    write_units(coefficients)

    sweeps = []
    for index, spec in enumerate(SWEEPS):
        data, phases, result = make_sweep(index, spec, coefficients, words)
        write_sweep(index, spec, data, phases, result)
        sweeps.append((spec, data, phases, result))
        print("sweep %d, %s: %s, d = %d" % (index, spec["text"], result.status, result.d))

    spec, data, phases, _ = sweeps[0]
    for taps in range(2, 9):
        if taps != TAPS:
            result = system.sweep(data[0], data[1], phases, words, STEP, taps)
            assert result.status == "good"
            write_hex(os.path.join(CASES, "sweep0_expect_taps%d.hex" % taps), result.results, 32)

    if args.check and not check(sweeps, words):
        sys.exit(1)


if __name__ == "__main__":
    main()
