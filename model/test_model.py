import cmath
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
from ofdr import chan, eigen, jones, system, tracker
from ofdr.tables import C, W, bitrev9, lagrange_table, parity, rdiv


# TABLES

def test_twiddle():
    assert len(C) == 257 and C[0] == 32767 and C[256] == 0
    for t in range(1024):
        wr, wi = W(t)
        exact = 32767 * cmath.exp(-2j * math.pi * t / 1024)
        assert abs(wr - exact.real) <= 0.5 + 1e-9 and abs(wi - exact.imag) <= 0.5 + 1e-9, t


def test_rdiv():
    assert rdiv(5, 2) == 3 and rdiv(-5, 2) == -3 and rdiv(5, -2) == -3 and rdiv(4, 3) == 1
    assert rdiv(0, -7) == 0 and rdiv(-7, -2) == 4


def test_lagrange():
    for taps in range(2, 9):
        a = taps // 2 - 1
        table = lagrange_table(taps)
        assert table[0] == [16384 if t == a else 0 for t in range(taps)]
        for p, row in enumerate(table):
            assert abs(sum(row) - 16384) <= taps // 2 + 1
            x = a + p / 64
            for t in range(taps):
                exact = np.prod([(x - m) / (t - m) for m in range(taps) if m != t]) * 16384
                assert abs(row[t] - exact) <= 0.5 + 1e-9, (taps, p, t)


def test_bitrev_parity():
    assert bitrev9(1) == 256 and bitrev9(256) == 1 and bitrev9(0b101100111) == 0b111001101
    assert parity(0) == 0 and parity(7) == 1 and parity(0x1FF) == 1


# PARTITION

def test_interpolate_window():
    for taps in range(2, 9):
        samples = [-8192 + 1000 * t for t in range(taps)]
        assert chan.interpolate(samples, 0, taps) == 2 * samples[taps // 2 - 1]
    assert chan.interpolate([8191] * 4, 17, 4) in (16382, 16383)
    assert chan.window(32767, 65535) == 32767 and chan.window(32766, 65535) == 32766
    assert chan.window(-32768, 65535) == -32767
    assert chan.window(1, 32768) == 1 and chan.window(-1, 32768) == 0


def test_pack_and_banks():
    points = list(range(-512, 512))
    assert chan.unpack(chan.pack(points)) == points
    banks = chan.load(chan.pack(points))
    for m in range(512):
        assert chan.read(banks, m) == (points[2 * m], points[2 * m + 1])
    for s in range(9):
        h = 256 >> s
        for a in range(512):
            if not a & h:
                assert parity(a) != parity(a + h)


def test_fft():
    rng = np.random.default_rng(7)
    x = [int(v) for v in rng.integers(-16000, 16000, 1024)]
    banks = chan.load(chan.pack(x))
    chan.fft_dif_512(banks)
    z = np.array(x[0::2]) + 1j * np.array(x[1::2])
    reference = np.fft.fft(z) / 512
    model = np.array([complex(*chan.read(banks, bitrev9(n))) for n in range(512)])
    error = np.abs(model - reference)
    assert np.max(error) < 5 and np.sqrt(np.mean(error ** 2)) < 1.5, np.max(error)


def test_real_split():
    rng = np.random.default_rng(8)
    x = [int(v) for v in rng.integers(-20000, 20000, 1024)]
    bins, _, _ = chan.channel(x)
    reference = np.fft.rfft(np.array(x, dtype=float))[:512] / 1024
    error = np.abs(np.array([complex(*v) for v in bins]) - reference)
    assert np.max(error) < 5 and np.sqrt(np.mean(error ** 2)) < 1.5, np.max(error)


# TRACKER

def linear_phases(start, advance):
    return [int(round(start + advance * i)) % 65536 for i in range(2048)]


def test_tracker_mean_step_is_short():
    track = tracker.track(linear_phases(65000, 980), 980, 4)
    assert track.status == "short" and track.abort_pair == 1022


def test_tracker_good():
    for taps in range(2, 9):
        track = tracker.track(linear_phases(123, 1000), 980, taps)
        assert track.status == "good"
        first, last = tracker.eligible_range(taps)
        for state, record in enumerate(track.records):
            assert len(record) == 1024
            assert all(first <= c.pair - 1024 * state <= last and 0 <= c.mu < 64 for c in record)
            grids = [c.grid for c in record]
            assert grids == list(range(grids[0], grids[0] + 1024))
        assert track.d == (track.records[1][0].grid - track.records[0][0].grid) % 1024


def test_tracker_fractions():
    found, u, next_grid = tracker.crossings(0, 300, 0, 100, 100)
    assert found == [(21, 100), (42, 200)] and u == 300 and next_grid == 300
    found, u, next_grid = tracker.crossings(65500, 100, 0, 50, 100)
    assert found == [(23, 50)] and u == 136 and next_grid == 150
    found, u, _ = tracker.crossings(100, 50, 500, 600, 100)
    assert found == [] and u == 450


def test_tracker_jump():
    phases = linear_phases(0, 1000)
    two = phases[:700] + [(p + 960) % 65536 for p in phases[700:]]
    assert tracker.track(two, 980, 4).status == "good"
    three = phases[:700] + [(p + 2000) % 65536 for p in phases[700:]]
    track = tracker.track(three, 980, 4)
    assert track.status == "jump" and track.abort_pair == 700


# JONES AND EIGEN

def spectra_with_pair(n, first, second):
    """Spectra of u_chan0..3 with M(n-1) = first and M(n) = second, d = 0."""
    spectra = [[(0, 0)] * 512 for _ in range(4)]
    for bin_index, m in ((n - 1, first), (n, second)):
        for channel, (row, column) in enumerate(((0, 0), (1, 0), (0, 1), (1, 1))):
            value = m[row][column]
            spectra[channel][bin_index] = (int(round(value.real)), int(round(value.imag)))
    return spectra


def test_products():
    b = np.array([[900 + 200j, -300 + 50j], [150 - 400j, 700 + 600j]])
    cases = ((np.diag([4.0, 1.0]), 0, 3083), (np.diag([1.0, -1.0]), 32768, 0))
    for product, ret_expected, pdl_expected in cases:
        spectra = spectra_with_pair(40, b / 2, product @ b / 2)
        t, dm, ed = jones.segments(spectra, 0)[40]
        ret, pdl = eigen.eigen(t, dm, ed)
        assert abs(ret - ret_expected) <= 40 and abs(pdl - pdl_expected) <= 20, (ret, pdl)


def identity_sweep(rng, coefficients):
    true, phases = gen_cases.phase_track(rng, 1000.0, 1006.0, 4321.0)
    fibre = gen_cases.Fibre(rng, [], 0.0)
    for nu in range(60, 300):
        rho = rng.normal() + 1j * rng.normal()
        fibre.reflectors.append((float(nu), rho * np.eye(2)))
    data = gen_cases.adc_samples(rng, fibre, true, gen_cases.STEP)
    words = gen_cases.window_words(coefficients)
    return system.sweep(data[0], data[1], phases, words, gen_cases.STEP, gen_cases.TAPS)


def test_identity_fibre():
    # A flat window keeps every on-bin scatterer in its own bin, where the d rotation is exact.
    result = identity_sweep(np.random.default_rng(11), [65535] * 512)
    assert result.status == "good" and result.d > 10
    inside = range(62, 180)
    ret = [result.results[n] >> 16 for n in inside]
    pdl = [result.results[n] & 0xFFFF for n in inside]
    assert np.median(ret) < 200 and np.percentile(ret, 75) < 400, np.median(ret)
    assert np.median(pdl) < 30 and np.percentile(pdl, 75) < 60, np.median(pdl)
    unrotated = jones.segments(result.spectra, 0)
    ret_unrotated = [eigen.eigen(*unrotated[n])[0] for n in inside]
    assert abs(np.median(ret_unrotated) - 64 * result.d) < 64 * result.d / 10


# SWEEPS AND CASE FILES

def test_product_sweep():
    coefficients = gen_cases.window_coefficients()
    words = gen_cases.window_words(coefficients)
    _, _, result = gen_cases.make_sweep(4, gen_cases.SWEEPS[4], coefficients, words)
    assert result.status == "good"
    for n, _, ret_expected, pdl_expected in gen_cases.PRODUCT_SEGMENTS:
        word = result.results[n]
        assert abs((word >> 16) - ret_expected) < 100 and abs((word & 0xFFFF) - pdl_expected) < 30


def test_outcomes():
    coefficients = gen_cases.window_coefficients()
    words = gen_cases.window_words(coefficients)
    outcomes = [gen_cases.make_sweep(i, s, coefficients, words)[2] for i, s in enumerate(gen_cases.SWEEPS)]
    assert [r.status for r in outcomes] == ["good"] * 5 + ["short", "jump", "good"]
    good = [r.d for r in outcomes if r.status == "good"]
    assert len(set(good)) == len(good)


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def test_case_files():
    coefficients = gen_cases.window_coefficients()
    words = gen_cases.window_words(coefficients)
    assert read_hex(os.path.join(gen_cases.CASES, "window.hex")) == words
    assert read_hex(os.path.join(gen_cases.CASES, "params.hex")) == [gen_cases.STEP, gen_cases.TAPS]
    for index, spec in enumerate(gen_cases.SWEEPS):
        prefix = os.path.join(gen_cases.CASES, "sweep%d" % index)
        stimulus = read_hex(prefix + "_stim.hex")
        assert len(stimulus) == 2048
        data0 = [w & 0x3FFF for w in stimulus]
        data1 = [(w >> 16) & 0x3FFF for w in stimulus]
        phases = [w >> 32 for w in stimulus]
        result = system.sweep(data0, data1, phases, words, gen_cases.STEP, gen_cases.TAPS)
        if result.status == "good":
            assert read_hex(prefix + "_expect.hex") == result.results, index
        else:
            assert not os.path.exists(prefix + "_expect.hex")
    bins = read_hex(os.path.join(gen_cases.UNITS, "bins.hex"))
    banks = chan.load(read_hex(os.path.join(gen_cases.UNITS, "fft_in.hex")))
    chan.fft_dif_512(banks)
    chan.real_split(banks)
    assert bins == [chan.word32(v) for v in chan.bins(banks)]


def main():
    tests = [(name, value) for name, value in globals().items() if name.startswith("test_")]
    for name, test in tests:
        test()
        print("pass %s" % name)
    print("all %d model tests passed" % len(tests))


if __name__ == "__main__":
    main()
