import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

from ofdr import chan  # noqa: E402


def write_hex(path, words, digits):
    path.write_text("".join(f"{w:0{digits}x}\n" for w in words))


def write_case(directory, points):
    directory.mkdir(parents=True, exist_ok=True)
    capture = chan.pack(points)
    bins, out_images, pass_images = chan.channel(points, images=True)
    write_hex(directory / "fft_in.hex", capture, 16)
    for s, image in enumerate(pass_images):
        for b in range(2):
            write_hex(directory / f"fft_pass{s}_bank{b}.hex", image[b], 8)
    for b in range(2):
        write_hex(directory / f"fft_out_bank{b}.hex", out_images[b], 8)
    write_hex(directory / "bins.hex", [chan.word32(v) for v in bins], 8)


def main():
    target = Path(sys.argv[1])
    generator = random.Random(7)
    full_scale = [generator.randint(-32768, 32767) for _ in range(1024)]
    extremes = [generator.choice((-32768, 32767)) for _ in range(1024)]
    impulse = [0] * 1024
    impulse[3] = -32768
    constant = [32767] * 1024
    write_case(target / "random_full_scale", full_scale)
    write_case(target / "random_extremes", extremes)
    write_case(target / "impulse", impulse)
    write_case(target / "constant", constant)


main()
