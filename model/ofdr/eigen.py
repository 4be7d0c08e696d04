import math

# The eigenvalues l1, l2 of l^2 - T l + D = 0, D = Dm * 2^ED, give
#   ret = |arg(l1 conj(l2))|          pi = 32768
#   pdl = |20 log10(|l1| / |l2|)|     1/256 dB, at most 65535
# Both depend on the ratio l1 / l2 only, and l2 = D / l1, so the unit forms
#   arg(l1 conj(l2)) = 2 arg(l1) - arg(D)
#   |l1| / |l2|      = |l1|^2 / |D|
# from the larger root alone, which avoids the cancellation in T - sqrt(T^2 - 4D).
#
# Degenerate and exact cases, tested in this order on the normalized T' and D':
#   D' = 0 and T' = 0      both roots 0                   ret 0,     pdl 0
#   D' = 0                 one root 0                     ret 0,     pdl 65535
#   T' = 0                 roots +-sqrt(-D'), opposite    ret 32768, pdl 0
#   T', D' real, Delta >= 0   two real roots              ret 0 if D' > 0 else 32768, pdl computed
#   T', D' real, Delta < 0    complex conjugate pair      ret computed, pdl 0
# D' = 0 includes a nonzero D that is lost in the normalization (|D| below 2^-38 |T|^2).
#
# Near a double root the 20-bit T' limits the accuracy, to about the error that the
# 18-bit block-floating determinant of the Jones stage brings already.

# WIDTHS AND CONSTANTS

ITERATIONS = 14                   # CORDIC stages
ANGLE_BITS = 18                   # CORDIC angle, pi = 2^17
INPUT_BITS = 17                   # CORDIC inputs lie in [-2^17, 2^17)
NORM_BITS = 38                    # max(2 L(T'), L(D')) is 37 or 38
ROTATE_SHIFT = 2                  # T' enters the rotation as T' >> 2
LOG_FRACTION = 12                 # log2 fraction bits
LOG_SEGMENTS = 16                 # piecewise-linear log2 segments
PDL_SCALE = 24660                 # 20 log10(2) * 256 * 2^4
PDL_SHIFT = LOG_FRACTION + 4
ROOT_GAIN = 21025                 # sqrt(K) * 2^14
PI = 1 << (ANGLE_BITS - 1)


def atan_table():
    return [int(math.floor(math.atan(2.0 ** -i) / math.pi * PI + 0.5)) for i in range(ITERATIONS)]


def cordic_gain():
    gain = 1.0
    for i in range(ITERATIONS):
        gain *= math.sqrt(1.0 + 2.0 ** (-2 * i))
    return gain


def log_table():
    return [int(math.floor(math.log2(1.0 + i / LOG_SEGMENTS) * (1 << LOG_FRACTION) + 0.5))
            for i in range(LOG_SEGMENTS + 1)]


ATAN = atan_table()
LOG = log_table()

# two CORDIC gains on l1 and one on D', l1 twice the root, and the shift of T' before the rotation
GAIN_OFFSET = int(math.floor((3.0 * math.log2(cordic_gain()) + 2.0 - 2.0 * ROTATE_SHIFT)
                             * (1 << LOG_FRACTION) + 0.5))


# INTEGER ARITHMETIC

def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def bits_of(x):
    """L(x) of one part: smallest b >= 0 with -2^b <= x < 2^b."""
    return (x if x >= 0 else ~x).bit_length()


def magnitude_bits(z):
    return max(bits_of(z[0]), bits_of(z[1]))


def shift(x, amount):
    """x * 2^amount, floor for a negative amount."""
    return x << amount if amount >= 0 else x >> -amount


def cshift(z, amount):
    return shift(z[0], amount), shift(z[1], amount)


# CORDIC

def cordic(x, y, z, vectoring):
    """Unrolled CORDIC. Vectoring drives y to 0, rotation drives z to 0."""
    for i in range(ITERATIONS):
        if vectoring:
            counterclockwise = y < 0
        else:
            counterclockwise = z >= 0
        if counterclockwise:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
        z = wrap(z, ANGLE_BITS)
    return x, y, z


def vector(z):
    """Gain-scaled magnitude and angle of z; a left-half-plane input is turned by pi first."""
    x, y = z
    assert -(1 << INPUT_BITS) <= x < (1 << INPUT_BITS)
    assert -(1 << INPUT_BITS) <= y < (1 << INPUT_BITS)
    angle = 0
    if x < 0:
        x, y, angle = -x, -y, -PI
    magnitude, _, angle = cordic(x, y, angle, True)
    return magnitude, angle


def rotate(z, angle):
    x, y = z
    assert -(1 << INPUT_BITS) <= x < (1 << INPUT_BITS)
    assert -(1 << INPUT_BITS) <= y < (1 << INPUT_BITS)
    return cordic(x, y, angle, False)


def vector_from(z, angle):
    """Vectoring of a right-half-plane z with the angle register starting at angle."""
    x, y = z
    assert 0 <= x < (1 << INPUT_BITS) and -(1 << INPUT_BITS) <= y < (1 << INPUT_BITS)
    magnitude, _, angle = cordic(x, y, angle, True)
    return magnitude, angle


# LOG2

def log2_fixed(x):
    """log2(x) with LOG_FRACTION fraction bits; leading one plus an interpolated table."""
    assert 0 <= x < (1 << 19)
    position = max(0, x.bit_length() - 1)
    fraction = ((x << LOG_FRACTION) >> position) & ((1 << LOG_FRACTION) - 1)
    index = fraction >> 8
    step = fraction & 0xFF
    slope = LOG[index + 1] - LOG[index]
    return (position << LOG_FRACTION) + LOG[index] + ((slope * step) >> 8)


# EIGEN UNIT

def normalize(t, dm, ed):
    """T' = T 2^-s and D' = D 2^-2s with max(2 L(T'), L(D')) = 29 or 30."""
    m = max(2 * magnitude_bits(t), magnitude_bits(dm) + ed)
    s = (m - (NORM_BITS - 1)) >> 1
    tn = cshift(t, -s)
    dn = cshift(dm, ed - 2 * s)
    assert 2 * magnitude_bits(tn) <= NORM_BITS and magnitude_bits(dn) <= NORM_BITS
    return tn, dn


def eigen(t, dm, ed):
    assert all(-(1 << 34) <= part < (1 << 34) for part in t)
    assert all(-(1 << 36) <= part < (1 << 36) for part in dm)
    assert 0 <= ed <= 34
    tn, dn = normalize(t, dm, ed)
    tr, ti = tn
    dr, di = dn

    # discriminant, 42-bit signed parts
    delta = ((tr + ti) * (tr - ti) - 4 * dr, 2 * (tr * ti) - 4 * di)
    k = max(0, (magnitude_bits(delta) - 16) >> 1)
    delta_n = cshift(delta, -2 * k)

    # D' for its angle and magnitude
    g = max(0, magnitude_bits(dn) - INPUT_BITS)
    d_n = cshift(dn, -g)

    # polar forms of Delta and D'
    delta_mag, theta = vector(delta_n)
    d_mag, d_angle = vector(d_n)

    # K |S| at the scale of T' >> 2
    root = math.isqrt(delta_mag << 16)
    root_gain = (root * ROOT_GAIN) >> (22 + ROTATE_SHIFT - k)

    # turn T' by -theta/2 so that S lies on the positive real axis
    xr, xi, residual = rotate(cshift(tn, -ROTATE_SHIFT), wrap(-(theta >> 1), ANGLE_BITS))

    # larger root, turned and scaled by K, and by -1 where that brings it to the right half plane
    if xr >= 0:
        v = (xr + root_gain, xi)
    else:
        v = (root_gain - xr, -xi)
    r = max(0, magnitude_bits(v) - INPUT_BITS)
    assert r <= 3
    v_mag, half_angle = vector_from(cshift(v, -r), wrap((theta >> 1) + residual, ANGLE_BITS))

    # retardance
    angle = wrap(2 * half_angle - d_angle, ANGLE_BITS)
    ret = (abs(angle) + 2) >> 2

    # PDL
    ratio = (2 * log2_fixed(v_mag) - log2_fixed(d_mag)
             + ((2 * r - g) << LOG_FRACTION) - GAIN_OFFSET)
    pdl = min(0xFFFF, (abs(ratio) * PDL_SCALE + (1 << (PDL_SHIFT - 1))) >> PDL_SHIFT)

    # degenerate and exact cases
    real = ti == 0 and di == 0
    if dn == (0, 0):
        return 0, 0 if tn == (0, 0) else 0xFFFF
    if tn == (0, 0):
        return 0x8000, 0
    if real and delta[0] >= 0:
        return (0x8000 if dr < 0 else 0), pdl
    if real:
        return ret, 0
    return ret, pdl


# FLOATING-POINT REFERENCE

def reference(t, dm, ed):
    tc = complex(t[0], t[1])
    dc = complex(dm[0], dm[1]) * 2.0 ** ed
    root = (tc * tc - 4 * dc) ** 0.5
    l1 = (tc + root) / 2
    l2 = (tc - root) / 2
    ret = abs(math.atan2((l1 * l2.conjugate()).imag, (l1 * l2.conjugate()).real))
    pdl = abs(20 * math.log10(abs(l1) / abs(l2)))
    return ret, pdl, l1, l2


def _self_test():
    import random
    import numpy as np

    # directed cases
    ret, pdl = eigen((5, 0), (4, 0), 0)
    assert ret == 0 and abs(pdl / 256 - 12.0412) < 0.05, (ret, pdl)
    ret, pdl = eigen((0, 0), (-1, 0), 0)
    assert (ret, pdl) == (32768, 0), (ret, pdl)
    ret, pdl = eigen((0, 0), (0, 0), 0)
    assert (ret, pdl) == (0, 0)
    ret, pdl = eigen((1 << 20, 3), (0, 0), 5)
    assert (ret, pdl) == (0, 0xFFFF)
    ret, pdl = eigen((0, 0), (123456789, -98765), 30)
    assert (ret, pdl) == (32768, 0)
    ret, pdl = eigen((2, 0), (2, 0), 0)            # 1 +- j
    assert pdl == 0 and abs(ret - 16384) <= 4, ret
    # large scale, both extremes of the input ranges
    ret, pdl = eigen(((1 << 34) - 1, 0), (-(1 << 36), 0), 34)
    ref_ret, ref_pdl, _, _ = reference(((1 << 34) - 1, 0), (-(1 << 36), 0), 34)
    assert ret == 32768 and abs(pdl / 256 - ref_pdl) < 0.05

    # random matrices against complex floating point
    rng = np.random.default_rng(1)
    random.seed(1)
    worst_ret = 0.0
    worst_pdl = 0.0
    checked = 0
    for trial in range(20000):
        scale = rng.integers(4, 16)
        m = (rng.normal(size=(2, 2)) + 1j * rng.normal(size=(2, 2))) * 2.0 ** scale
        b = (rng.normal(size=(2, 2)) + 1j * rng.normal(size=(2, 2))) * 2.0 ** scale
        if trial % 4 == 0:
            # close to a rotation with small PDL
            b = m + (rng.normal(size=(2, 2)) + 1j * rng.normal(size=(2, 2))) * 2.0 ** (scale - 3)
        mi = np.round(m)
        bi = np.round(b)
        adj = np.array([[bi[1, 1], -bi[0, 1]], [-bi[1, 0], bi[0, 0]]])
        p = mi @ adj
        tc = np.trace(p)
        dc = np.linalg.det(mi) * np.linalg.det(bi)
        t = (int(tc.real), int(tc.imag))
        dm_full = (int(round(dc.real)), int(round(dc.imag)))
        ed = max(0, magnitude_bits(dm_full) - 36)
        dm = cshift(dm_full, -ed)
        if not all(-(1 << 34) <= part < (1 << 34) for part in t):
            continue
        ret, pdl = eigen(t, dm, ed)
        ref_ret, ref_pdl, l1, l2 = reference(t, dm, ed)
        small, large = sorted((abs(l1), abs(l2)))
        if small < large / 100 or abs(l1 - l2) < large / 20:
            continue
        checked += 1
        err_ret = abs(ret * math.pi / 32768 - ref_ret)
        err_ret = min(err_ret, abs(2 * math.pi - err_ret))
        err_pdl = abs(pdl / 256 - ref_pdl)
        worst_ret = max(worst_ret, err_ret)
        worst_pdl = max(worst_pdl, err_pdl)
        assert err_ret < 0.002, (t, dm, ed, ret, ref_ret)
        assert err_pdl < 0.05, (t, dm, ed, pdl, ref_pdl)
    assert checked > 10000
    print(f"eigen: {checked} random cases, worst retardance error {worst_ret:.5f} rad, "
          f"worst PDL error {worst_pdl:.4f} dB")


if __name__ == "__main__":
    _self_test()
