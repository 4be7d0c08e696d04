from functools import lru_cache

from .tables import W, bitrev9, lagrange_table, parity, sat16

RECORD_POINTS = 1024
FFT_POINTS = 512
BANK_WORDS = 256
PASSES = 9


# INTERPOLATOR

@lru_cache(maxsize=None)
def coefficients(taps):
    return tuple(tuple(row) for row in lagrange_table(taps))


def interpolate(window_samples, frac, taps):
    """window_samples[0] is the oldest sample, window_samples[taps-1] the newest."""
    assert len(window_samples) == taps and 0 <= frac < 64
    acc = sum(c * s for c, s in zip(coefficients(taps)[frac], window_samples))
    return sat16((acc + (1 << 12)) >> 13)


# WINDOW AND PACK

def window(y, w):
    assert 0 <= w <= 0xFFFF
    return sat16((y * w + (1 << 15)) >> 16)


def pack(points):
    """Capture buffer image: 256 words of 64 bits, point k at bits 16*(k&3) of word k>>2."""
    assert len(points) == RECORD_POINTS
    words = [0] * BANK_WORDS
    for k, v in enumerate(points):
        words[k >> 2] |= (v & 0xFFFF) << (16 * (k & 3))
    return words


def unpack(words):
    points = []
    for word in words:
        for lane in range(4):
            v = (word >> (16 * lane)) & 0xFFFF
            points.append(v - 0x10000 if v & 0x8000 else v)
    return points


# BANK LAYOUT

def location(address):
    """Bank and word of FFT location L."""
    return parity(address), address >> 1


def read(banks, address):
    bank, word = location(address)
    return banks[bank][word]


def write(banks, address, value):
    bank, word = location(address)
    banks[bank][word] = value


def word32(value):
    re, im = value
    return ((re & 0xFFFF) << 16) | (im & 0xFFFF)


def bank_images(banks):
    return [[word32(v) for v in banks[0]], [word32(v) for v in banks[1]]]


def load(capture_words):
    banks = [[(0, 0)] * BANK_WORDS, [(0, 0)] * BANK_WORDS]
    x = unpack(capture_words)
    for w in range(BANK_WORDS):
        write(banks, 2 * w, (x[4 * w], x[4 * w + 1]))
        write(banks, 2 * w + 1, (x[4 * w + 2], x[4 * w + 3]))
    return banks


# FFT

def butterfly(a, b, twiddle):
    ar, ai = a
    br, bi = b
    wr, wi = twiddle
    top = ((ar + br + 1) >> 1, (ai + bi + 1) >> 1)
    dr = ar - br
    di = ai - bi
    bottom = (sat16((dr * wr - di * wi + (1 << 15)) >> 16),
              sat16((dr * wi + di * wr + (1 << 15)) >> 16))
    return top, bottom


def fft_pass(banks, s):
    h = 256 >> s
    for a in range(FFT_POINTS):
        if a & h:
            continue
        b = a + h
        t = ((a % (2 * h)) << s) * 2
        top, bottom = butterfly(read(banks, a), read(banks, b), W(t))
        write(banks, a, top)
        write(banks, b, bottom)


def fft_dif_512(banks, images=False):
    """In-place DIF FFT on the banks. Returns the bank images after each pass if asked."""
    pass_images = []
    for s in range(PASSES):
        fft_pass(banks, s)
        if images:
            pass_images.append(bank_images(banks))
    return pass_images


# REAL SPLIT

def split_pair(zk, zm, k):
    er = zk[0] + zm[0]
    ei = zk[1] - zm[1]
    odd_r = zk[0] - zm[0]
    odd_i = zk[1] + zm[1]
    wr, wi = W(k)
    gr = odd_r * wr - odd_i * wi
    gi = odd_r * wi + odd_i * wr
    xk = (sat16(((er << 15) + gi + (1 << 16)) >> 17),
          sat16(((ei << 15) - gr + (1 << 16)) >> 17))
    xm = (sat16(((er << 15) - gi + (1 << 16)) >> 17),
          sat16((-(ei << 15) - gr + (1 << 16)) >> 17))
    return xk, xm


def real_split(banks):
    for k in range(1, 256):
        lk = bitrev9(k)
        lm = bitrev9(FFT_POINTS - k)
        xk, xm = split_pair(read(banks, lk), read(banks, lm), k)
        write(banks, lk, xk)
        write(banks, lm, xm)

    z0 = read(banks, 0)
    write(banks, 0, ((z0[0] + z0[1] + 1) >> 1, 0))

    z256 = read(banks, bitrev9(256))
    write(banks, bitrev9(256), ((z256[0] + 1) >> 1, (-z256[1] + 1) >> 1))


def bins(banks):
    return [read(banks, bitrev9(n)) for n in range(FFT_POINTS)]


# WHOLE PARTITION

def channel(record_points, images=False):
    """Record of 1,024 windowed points -> (bins, bank images after the split, pass images)."""
    capture = pack(record_points)
    banks = load(capture)
    pass_images = fft_dif_512(banks, images)
    real_split(banks)
    return bins(banks), bank_images(banks), pass_images
