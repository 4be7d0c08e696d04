import random
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from ofdr.eigen import eigen, magnitude_bits, cshift  # noqa: E402


def hex_word(t, dm, ed, ret, pdl):
    mask35 = (1 << 35) - 1
    mask37 = (1 << 37) - 1
    word_t = ((t[0] & mask35) << 35) | (t[1] & mask35)
    word_dm = ((dm[0] & mask37) << 37) | (dm[1] & mask37)
    return f"{word_t:018x} {word_dm:019x} {ed:02x} {ret:04x} {pdl:04x}"


def product_case(rng, scale, perturbation):
    m = (rng.normal(size=(2, 2)) + 1j * rng.normal(size=(2, 2))) * 2.0 ** scale
    b = m + (rng.normal(size=(2, 2)) + 1j * rng.normal(size=(2, 2))) * 2.0 ** (scale - perturbation)
    mi = np.round(m)
    bi = np.round(b)
    adj = np.array([[bi[1, 1], -bi[0, 1]], [-bi[1, 0], bi[0, 0]]])
    trace = np.trace(mi @ adj)
    det = np.linalg.det(mi) * np.linalg.det(bi)
    t = (int(trace.real), int(trace.imag))
    full = (int(round(det.real)), int(round(det.imag)))
    ed = max(0, magnitude_bits(full) - 36)
    return t, cshift(full, -ed), ed


def cases(count, seed):
    rng = np.random.default_rng(seed)
    rand = random.Random(seed)
    top_t = 1 << 34
    top_d = 1 << 36

    # diag(4,1), diag(1,-1), half-wave plates, degenerate and edge cases
    yield (5, 0), (4, 0), 0
    yield (0, 0), (-1, 0), 0
    yield (0, 0), (-(1 << 30), 0), 4
    yield (0, 0), (-123456, 654321), 20
    yield (0, 0), (0, 0), 0
    yield (0, 0), (0, 0), 34
    yield (1 << 20, 3), (0, 0), 5
    yield (-1, 0), (0, 0), 0
    yield (2, 0), (2, 0), 0
    yield (4, 0), (4, 0), 0
    yield (top_t - 1, top_t - 1), (top_d - 1, top_d - 1), 34
    yield (-top_t, -top_t), (-top_d, -top_d), 34
    yield (-top_t, 0), (-top_d, 0), 0
    yield (1, 0), (1, 0), 34
    yield (top_t - 1, 0), (1, 0), 0
    yield (3, 4), (1, -1), 0
    for _ in range(count):
        kind = rand.randrange(4)
        if kind == 0:
            t = (rand.randrange(-top_t, top_t) >> rand.randrange(35),
                 rand.randrange(-top_t, top_t) >> rand.randrange(35))
            dm = (rand.randrange(-top_d, top_d) >> rand.randrange(37),
                  rand.randrange(-top_d, top_d) >> rand.randrange(37))
            yield t, dm, rand.randrange(35)
        else:
            scale = rand.randrange(2, 15)
            perturbation = rand.choice([0, 1, 3, 6, 9, 12])
            t, dm, ed = product_case(rng, scale, perturbation)
            if all(-top_t <= part < top_t for part in t):
                yield t, dm, ed


def main():
    out = Path(sys.argv[1])
    count = int(sys.argv[2]) if len(sys.argv) > 2 else 20000
    lines = []
    for t, dm, ed in cases(count, 7):
        ret, pdl = eigen(t, dm, ed)
        lines.append(hex_word(t, dm, ed, ret, pdl))
    out.write_text("\n".join(lines) + "\n")
    print(f"{len(lines)} eigen vectors in {out}")


if __name__ == "__main__":
    main()
