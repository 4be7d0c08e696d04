import numpy as np

from .tables import signed

N = 1024


def unwrapped(phases):
    deltas = [signed((phases[i] - phases[i - 1]) & 0xFFFF, 16) for i in range(1, len(phases))]
    return np.concatenate(([0.0], np.cumsum(deltas, dtype=float)))


def lagrange_weights(x, taps):
    weights = np.ones(taps)
    for t in range(taps):
        for m in range(taps):
            if m != t:
                weights[t] *= (x - m) / (t - m)
    return weights


def window_values(window_words):
    half = []
    for word in window_words:
        half += [word & 0xFFFF, (word >> 16) & 0xFFFF]
    return np.array(half + half[::-1], dtype=float) / 65536.0


def record(samples, crossings, u, step, taps, exact):
    """Resampled record before the window, on the model's scale, with exact or 6-bit fractions."""
    before = taps // 2
    a = taps // 2 - 1
    points = np.zeros(len(crossings))
    for k, crossing in enumerate(crossings):
        u0 = u[crossing.pair - 1]
        mu = (crossing.grid * step - u0) / (u[crossing.pair] - u0) if exact else crossing.mu / 64.0
        oldest = crossing.pair - before
        points[k] = 2.0 * np.dot(lagrange_weights(a + mu, taps), samples[oldest:oldest + taps])
    return points


def spectra(data0, data1, phases, window_words, step, track, taps, exact):
    samples = [np.array([signed(v, 14) for v in data]) for data in (data0, data1)]
    u = unwrapped(phases)
    w = window_values(window_words)
    result = []
    for state in range(2):
        for detector in range(2):
            x = record(samples[detector], track.records[state], u, step, taps, exact) * w
            result.append(np.fft.rfft(x)[:512] / N)
    return result


def jones_products(x, d):
    """Trace and determinant of M(n) adj(M(n-1)) for every segment."""
    n = np.arange(512)
    r = np.exp(-2j * np.pi * ((d * n) % N) / N)
    m11, m21, m12, m22 = x[0], x[1], x[2] * r, x[3] * r
    det = m11 * m22 - m12 * m21
    b11 = np.concatenate(([1.0], m11[:-1]))
    b12 = np.concatenate(([0.0], m12[:-1]))
    b21 = np.concatenate(([0.0], m21[:-1]))
    b22 = np.concatenate(([1.0], m22[:-1]))
    trace = m11 * b22 - m12 * b21 - m21 * b12 + m22 * b11
    det_previous = np.concatenate(([1.0], det[:-1]))
    return trace, det * det_previous


def retardance_pdl(trace, det):
    """Float codes: pi = 32768 and 1/256 dB."""
    disc = np.sqrt(trace * trace - 4 * det + 0j)
    l1 = (trace + disc) / 2
    l2 = (trace - disc) / 2
    with np.errstate(divide="ignore", invalid="ignore"):
        ret = np.abs(np.angle(l1 * np.conj(l2))) * 32768 / np.pi
        pdl = np.abs(20 * np.log10(np.abs(l1) / np.abs(l2))) * 256
    return ret, np.minimum(np.nan_to_num(pdl, nan=0.0, posinf=65535.0), 65535.0), l1, l2


def sweep(data0, data1, phases, window_words, step, track, taps, exact=False):
    x = spectra(data0, data1, phases, window_words, step, track, taps, exact)
    trace, det = jones_products(x, track.d)
    ret, pdl, l1, l2 = retardance_pdl(trace, det)
    return x, ret, pdl, l1, l2
