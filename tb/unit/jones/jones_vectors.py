import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from ofdr import jones  # noqa: E402
from ofdr.eigen import eigen  # noqa: E402


def spectrum(rand, kind):
    bins = []
    for n in range(512):
        if kind == "full":
            value = (rand.randrange(-32768, 32768), rand.randrange(-32768, 32768))
        elif kind == "extreme":
            value = (rand.choice([-32768, 32767, 0, -1]), rand.choice([-32768, 32767, 0, 1]))
        elif kind == "small":
            value = (rand.randrange(-8, 8), rand.randrange(-8, 8))
        else:
            scale = 1 << rand.randrange(16)
            value = (rand.randrange(-scale, scale), rand.randrange(-scale, scale))
        bins.append(value)
    return bins


def word16(value):
    return value & 0xFFFF


def main():
    out = Path(sys.argv[1])
    rand = random.Random(11)
    passes = [("full", 0), ("full", 1), ("extreme", 1023), ("small", 511), ("mixed", 300),
              ("mixed", rand.randrange(1024)), ("full", 257), ("extreme", 768)]
    lines = []
    for kind, d in passes:
        spectra = [spectrum(rand, kind) for _ in range(4)]
        if kind == "mixed":
            # a slowly varying matrix: the product stays close to a scaled identity
            for n in range(1, 512):
                for s in range(4):
                    re, im = spectra[s][n - 1]
                    spectra[s][n] = (max(-32768, min(32767, re + rand.randrange(-64, 65))),
                                     max(-32768, min(32767, im + rand.randrange(-64, 65))))
        lines.append(f"{d:03x}")
        for s in range(4):
            for re, im in spectra[s]:
                lines.append(f"{(word16(re) << 16) | word16(im):08x}")
        for t, dm, ed in jones.segments(spectra, d):
            mask35 = (1 << 35) - 1
            mask37 = (1 << 37) - 1
            word_t = ((t[0] & mask35) << 35) | (t[1] & mask35)
            word_dm = ((dm[0] & mask37) << 37) | (dm[1] & mask37)
            ret, pdl = eigen(t, dm, ed)
            lines.append(f"{word_t:018x} {word_dm:019x} {ed:02x} {(ret << 16) | pdl:08x}")
    out.write_text("\n".join(lines) + "\n")
    print(f"{len(passes)} jones passes in {out}")


if __name__ == "__main__":
    main()
