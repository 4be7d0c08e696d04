import os
import random
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))
from ofdr import tracker  # noqa: E402

BUILD = os.path.join(ROOT, "build", "top", "tracker")


def phases_for(kind, step, taps, rng):
    """Phase sequences of one sweep."""
    mean = step * 1.02
    if kind == "short":
        mean = step * 0.99
    phase = float(rng.randrange(65536))
    out = [int(phase)]
    for pair in range(1, 2048):
        advance = mean + rng.uniform(-0.3, 0.3) * mean
        if kind == "backward" and pair % 97 == 0:
            advance = -rng.randrange(1, 3 * step)
        if kind == "backward":
            advance += 0.06 * step
        if kind == "jump" and pair == 1500:
            advance = 3.5 * step
        if kind == "late_jump" and pair == 2047:
            advance = 3.5 * step
        phase = (phase + advance) % 65536.0
        out.append(int(phase) & 0xFFFF)
    return out


def build(taps):
    os.makedirs(BUILD, exist_ok=True)
    binary = os.path.join(BUILD, "tb_taps%d.vvp" % taps)
    subprocess.run(["iverilog", "-g2005", "-Ptb_kclk_tracker.TAPS=%d" % taps, "-o", binary,
                    os.path.join(ROOT, "tb", "unit", "top", "tb_kclk_tracker.v"),
                    os.path.join(ROOT, "rtl", "top", "kclk_tracker.v")], check=True)
    return binary


def run(binary, phases, step, name):
    stim = os.path.join(BUILD, name + ".hex")
    with open(stim, "w") as handle:
        for value in phases:
            handle.write("%04x\n" % value)
    out = subprocess.run(["vvp", "-n", binary, "+stim=" + stim, "+step=%d" % step],
                         capture_output=True, text=True, timeout=120, check=True).stdout
    if "END" not in out or "ERROR" in out:
        raise RuntimeError("simulation failed:\n" + out[-2000:])
    return out.splitlines()


def check(lines, phases, step, taps):
    model = tracker.track(phases, step, taps)
    after = taps - taps // 2 - 1
    errors = []
    positions = [[], []]
    for line in lines:
        f = line.split()
        if f and f[0] == "POS":
            positions[int(f[1])].append((int(f[2]), int(f[3]), int(f[4])))
    for state in range(2):
        expect = model.records[state]
        got = positions[state]
        if len(expect) != len(got):
            errors.append("record %d: %d points, model %d" % (state, len(got), len(expect)))
        for k, (crossing, point) in enumerate(zip(expect, got)):
            if point[0] != k or point[1] != crossing.mu or point[2] != crossing.pair + after:
                errors.append("record %d point %d: rtl %s model mu %d pair %d"
                              % (state, k, point, crossing.mu, crossing.pair))
                break
    jump = [int(l.split()[1]) for l in lines if l.startswith("JUMP")]
    short = [int(l.split()[1]) for l in lines if l.startswith("SHORT")]
    done = any(l == "SWEEP_DONE" for l in lines)
    d = [int(l.split()[1]) for l in lines if l.startswith("D ")]
    if model.status == "good":
        if jump or short or not done:
            errors.append("good sweep: jump %s short %s done %s" % (jump, short, done))
        if d != [model.d]:
            errors.append("d %s, model %d" % (d, model.d))
    elif model.status == "jump":
        if len(jump) != 1 or short or done:
            errors.append("jump at %d: rtl jump %s short %s done %s" % (model.abort_pair, jump, short, done))
    else:
        if len(short) != 1 or jump or done:
            errors.append("short at %d: rtl short %s jump %s" % (model.abort_pair, short, jump))
    return model.status, errors


def main():
    rng = random.Random(7)
    failures = 0
    runs = 0
    for taps in (2, 4, 8):
        binary = build(taps)
        for kind in ("good", "backward", "short", "jump", "late_jump", "good"):
            step = rng.choice([1, 3, 64, 200, 1000, 15000])
            if kind == "backward":
                step = 64
            phases = phases_for(kind, step, taps, rng)
            name = "taps%d_%s_%d" % (taps, kind, runs)
            lines = run(binary, phases, step, name)
            status, errors = check(lines, phases, step, taps)
            runs += 1
            print("%-24s step %4d model %-5s %s" % (name, step, status, "ok" if not errors else "FAIL"))
            for error in errors[:5]:
                print("    " + error)
            failures += bool(errors)
    print("PASS" if failures == 0 else "FAIL %d of %d" % (failures, runs))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
