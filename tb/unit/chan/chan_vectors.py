import argparse
import math
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from ofdr import chan

RECORDS = 3
ADC_MAX = (1 << 13) - 1
EVENT_SAMPLE = 1
EVENT_POSITION = 2
EVENT_END = 3


def window_table():
    words = []
    with open(os.path.join(ROOT, "tests", "cases", "window.hex")) as handle:
        for line in handle:
            if line.strip():
                words.append(int(line, 16))
    coefficients = []
    for word in words:
        coefficients.append(word & 0xFFFF)
        coefficients.append(word >> 16)
    return coefficients


def sample_stream(rng, length, kind):
    if kind == "full_scale":
        return [int(v) for v in rng.choice([-ADC_MAX - 1, ADC_MAX], length)]
    n = np.arange(length)
    signal = np.zeros(length)
    for _ in range(5):
        signal += rng.uniform(0.1, 0.25) * np.cos(2 * np.pi * rng.uniform(3, 400) * n / 1024
                                                  + rng.uniform(0, 2 * np.pi))
    signal += rng.normal(0, 0.002, length)
    return [int(v) for v in np.clip(np.round(signal * ADC_MAX), -ADC_MAX - 1, ADC_MAX)]


def record(rng, taps, coefficients, kind):
    """Events of one record (samples and up to two positions after each) and its points."""
    samples = sample_stream(rng, 2 * chan.RECORD_POINTS, kind)
    events = []
    points = []
    index = 0
    while len(points) < chan.RECORD_POINTS:
        events.append((EVENT_SAMPLE, samples[index]))
        index += 1
        if index < taps:
            continue
        for _ in range(int(rng.choice([0, 1, 1, 2]))):
            if len(points) == chan.RECORD_POINTS:
                break
            k = len(points)
            frac = int(rng.integers(0, 64))
            weight = coefficients[k if k < 512 else 1023 - k]
            if kind == "full_scale":
                weight = int(rng.choice([weight, 0xFFFF]))
            y = chan.interpolate(samples[index - taps:index], frac, taps)
            points.append(chan.window(y, weight))
            events.append((EVENT_POSITION, (frac << 16) | weight))
    events += [(EVENT_END, 0)] * (4096 - len(events))
    return events, points


def write_hex(path, words):
    with open(path, "w") as handle:
        for word in words:
            handle.write("%08x\n" % (word & 0xFFFFFFFF))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--taps", type=int, default=4)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    rng = np.random.default_rng(1000 + args.taps)
    coefficients = window_table()
    kinds = ["tones", "tones", "full_scale"]
    for r in range(RECORDS):
        events, points = record(rng, args.taps, coefficients, kinds[r])
        bins, _, _ = chan.channel(points)
        write_hex(os.path.join(args.out, "events%d.hex" % r), [(kind << 30) | (value & 0x3FFFFFFF) for kind, value in events])
        write_hex(os.path.join(args.out, "bins%d.hex" % r), [chan.word32(v) for v in bins])
        write_hex(os.path.join(args.out, "points%d.hex" % r), points)


if __name__ == "__main__":
    main()
