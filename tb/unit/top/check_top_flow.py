import os
import sys


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def main(log_path, case_dir, dropped=0, cut=False, expect_results=False, lost=0, aborts=None, burst=0):
    if not os.path.exists(log_path):
        print("FAIL no log")
        return 1
    lines = open(log_path).read().splitlines()
    if not any(line.startswith("ERRORS 0") for line in lines):
        print("FAIL bench errors or unfinished run")
        return 1
    sweeps = [int(line.split()[1]) for line in lines if line.startswith("SWEEP")]
    reset = "RESET" in lines
    if reset:
        before = lines[:lines.index("RESET")]
        partial = [line for line in before if line.startswith("RES ")]
        after_reset = [line for line in lines[lines.index("RESET"):] if line.startswith("RES ")]
        if not after_reset or not after_reset[0].endswith(" 1 0"):
            print("FAIL first result after the reset has no res_first")
            return 1
        print("  %d results before the reset, %d after" % (len(partial), len(after_reset)))
        lines = lines[lines.index("RESET"):]
        sweeps = sweeps[-1:]
        lines = [line for line in lines if not line.startswith("REG")] + \
            [line for line in open(log_path).read().splitlines() if line.startswith("REG")]
    good = [s for s in sweeps
            if open(os.path.join(case_dir, "sweep%d_info.txt" % s)).read().strip().endswith("good")]
    if cut:
        good = good[1:]
    good = good[lost:]
    read = list(good)
    if dropped:
        del read[dropped]
    failures = []

    # BINS READ BY THE JONES STAGE
    bins = [line.split() for line in lines if line.startswith("BIN")]
    if len(bins) != 512 * len(read):
        failures.append("%d bin reads for %d read sweeps" % (len(bins), len(read)))
    for index, sweep in enumerate(read):
        expect = read_hex(os.path.join(case_dir, "sweep%d_bins.hex" % sweep))
        wrong = 0
        for n in range(512):
            if 512 * index + n >= len(bins):
                break
            fields = bins[512 * index + n]
            if int(fields[1]) != n:
                wrong += 1
                continue
            for chan in range(4):
                if int(fields[2 + chan], 16) != expect[512 * chan + n]:
                    wrong += 1
        if wrong:
            failures.append("sweep %d: %d bin mismatches" % (sweep, wrong))

    # POSITIONS AT THE PARTITION PINS
    # Each partition's sample count at a position gives the newest pair in its window.
    taps = read_hex(os.path.join(case_dir, "params.hex"))[1]
    after = taps - taps // 2 - 1
    samples = [0, 0, 0, 0]
    seen = []
    for line in lines:
        fields = line.split()
        if fields[0] == "SWEEP":
            samples = [0, 0, 0, 0]
            seen.append([[], [], [], []])
        elif fields[0] == "SMP":
            samples[int(fields[1])] += 1
        elif fields[0] == "POS":
            chan = int(fields[1])
            newest = samples[chan] - 1 + (1024 if chan >= 2 else 0)
            seen[-1][chan].append((newest - after, int(fields[2])))
    for order, sweep in enumerate(sweeps):
        if order < (1 if cut else 0) + lost:
            continue
        path = os.path.join(case_dir, "sweep%d_positions.hex" % sweep)
        if not os.path.exists(path):
            continue
        expect = [((word >> 16) & 0xFFFF, word & 0xFFFF) for word in read_hex(path)]
        for chan in range(4):
            record = expect[1024 * (chan // 2):1024 * (chan // 2) + 1024]
            got = seen[order][chan]
            if got != record:
                first = next((k for k in range(min(len(got), 1024)) if got[k] != record[k]), len(got))
                failures.append("sweep %d chan %d: positions differ from point %d" % (sweep, chan, first))

    # RESULT STREAM
    results = [line.split() for line in lines if line.startswith("RES ")]
    if len(results) != 512 * len(read):
        failures.append("%d results for %d read sweeps" % (len(results), len(read)))
    if expect_results:
        for index, sweep in enumerate(read):
            expect = read_hex(os.path.join(case_dir, "sweep%d_expect.hex" % sweep))
            got = [int(fields[1], 16) for fields in results[512 * index:512 * index + 512]]
            wrong = sum(1 for a, b in zip(got, expect) if a != b)
            if wrong or len(got) != 512:
                failures.append("sweep %d: %d of %d results differ from the model" % (sweep, wrong, len(got)))
    for k, fields in enumerate(results):
        if int(fields[2]) != (k % 512 == 0) or int(fields[3]) != (k % 512 == 511):
            failures.append("result %d framing" % k)
            break

    runs = [int(line.split()[1]) for line in lines if line.startswith("STREAM_RUN")]
    if burst and (not runs or runs[0] < burst):
        failures.append("longest run of back-to-back results %s, expected at least %d" % (runs, burst))

    for line in lines:
        if line.startswith("IDLE") and "1" in line.split()[1]:
            failures.append("gates open in an idle gap: " + line)

    registers = {int(line.split()[1]): int(line.split()[2]) for line in lines if line.startswith("REG")}
    if registers.get(5) != len(read):
        failures.append("SWEEP_COUNT %s, expected %d" % (registers.get(5), len(read)))
    if aborts is None:
        aborts = len(sweeps) - len(good)
    if registers.get(6) != aborts:
        failures.append("ABORT_COUNT %s, expected %d" % (registers.get(6), aborts))
    if registers.get(7) != (1 if dropped else 0):
        failures.append("DROP_COUNT %s" % registers.get(7))

    for failure in failures:
        print("  " + failure)
    print("PASS" if not failures else "FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    arguments = sys.argv[1:]
    sys.exit(main(arguments[0], arguments[1],
                  dropped=int(arguments[arguments.index("--drop") + 1]) if "--drop" in arguments else 0,
                  cut="--cut" in arguments, expect_results="--results" in arguments,
                  lost=int(arguments[arguments.index("--lost") + 1]) if "--lost" in arguments else 0,
                  aborts=int(arguments[arguments.index("--aborts") + 1]) if "--aborts" in arguments else None,
                  burst=int(arguments[arguments.index("--burst") + 1]) if "--burst" in arguments else 0))
