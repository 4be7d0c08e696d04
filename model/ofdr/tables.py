import math

# QUARTER-WAVE TWIDDLE TABLE

QUARTER = 256
TWIDDLE_SCALE = 32767


def twiddle_quarter():
    return [int(math.floor(TWIDDLE_SCALE * math.cos(2.0 * math.pi * i / 1024) + 0.5))
            for i in range(QUARTER + 1)]


C = twiddle_quarter()


def W(t):
    """Return (wr, wi) of e^{-j 2 pi t / 1024} from the quarter table."""
    t = t % 1024
    if t <= 256:
        return C[t], -C[256 - t]
    if t <= 512:
        return -C[512 - t], -C[t - 256]
    if t <= 768:
        return -C[t - 512], C[768 - t]
    return C[1024 - t], C[t - 768]


# INTEGER ARITHMETIC

def sat16(x):
    return max(-32768, min(32767, x))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def rdiv(n, d):
    """Integer division rounded half away from zero."""
    if n == 0:
        return 0
    sign = -1 if (n < 0) != (d < 0) else 1
    return sign * ((2 * abs(n) + abs(d)) // (2 * abs(d)))


def bitrev9(value):
    result = 0
    for bit in range(9):
        result |= ((value >> bit) & 1) << (8 - bit)
    return result


def parity(value):
    return bin(value).count("1") & 1


# LAGRANGE COEFFICIENTS

PHASES = 64
COEF_BITS = 14


def lagrange_coef(phase, tap, taps):
    a = taps // 2 - 1
    u = a * PHASES + phase
    num = 1
    q = 1
    for m in range(taps):
        if m == tap:
            continue
        num *= u - PHASES * m
        q *= tap - m
    assert -(1 << 63) <= num < (1 << 63)
    sh = 6 * (taps - 1) - COEF_BITS
    if sh >= 0:
        return rdiv(num, q << sh)
    return rdiv(num << -sh, q)


def lagrange_table(taps):
    assert 2 <= taps <= 8
    table = [[lagrange_coef(p, t, taps) for t in range(taps)] for p in range(PHASES)]
    for row in table:
        for value in row:
            assert -32768 <= value <= 32767
    return table
