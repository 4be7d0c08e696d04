from .tables import W, sat16

SEGMENTS = 512
DET_BITS = 17


# COMPLEX INTEGER ARITHMETIC

def cadd(a, b):
    return a[0] + b[0], a[1] + b[1]


def csub(a, b):
    return a[0] - b[0], a[1] - b[1]


def cmul(a, b):
    return a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0]


def cshift(a, e):
    return a[0] >> e, a[1] >> e


# JONES MATRIX

def rotation(d, n):
    return W((d * n) % 1024)


def rot(x, r):
    xr, xi = x
    rr, ri = r
    return (sat16((xr * rr - xi * ri + (1 << 14)) >> 15),
            sat16((xr * ri + xi * rr + (1 << 14)) >> 15))


def matrix(spectra, n, d):
    """M(n) as (m11, m12, m21, m22) from the spectra of u_chan0..3."""
    r = rotation(d, n)
    m11 = spectra[0][n]
    m21 = spectra[1][n]
    m12 = rot(spectra[2][n], r)
    m22 = rot(spectra[3][n], r)
    return m11, m12, m21, m22


def det(m):
    m11, m12, m21, m22 = m
    return csub(cmul(m11, m22), cmul(m12, m21))


def trace_product(m, b):
    """Trace of M adj(B)."""
    m11, m12, m21, m22 = m
    b11, b12, b21, b22 = b
    t = cmul(m11, b22)
    t = csub(t, cmul(m12, b21))
    t = csub(t, cmul(m21, b12))
    return cadd(t, cmul(m22, b11))


# BLOCK-FLOATING DETERMINANT

def magnitude_bits(x):
    """L(x): smallest b >= 0 with -2^b <= x < 2^b for both parts."""
    b = 0
    while not all(-(1 << b) <= part < (1 << b) for part in x):
        b += 1
    return b


def det_exponent(x):
    return max(0, magnitude_bits(x) - DET_BITS)


# SEGMENTS

def segments(spectra, d):
    """(T, Dm, ED) for n = 0..511."""
    result = []
    previous = None
    for n in range(SEGMENTS):
        m = matrix(spectra, n, d)
        det_full = det(m)
        e = det_exponent(det_full)
        dm = cshift(det_full, e)
        if previous is None:
            t = cadd(m[0], m[3])
            product = dm
            exponent = e
        else:
            b, dm_previous, e_previous = previous
            t = trace_product(m, b)
            product = cmul(dm, dm_previous)
            exponent = e + e_previous
        result.append((t, product, exponent))
        previous = (m, dm, e)
    return result
