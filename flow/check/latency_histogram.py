"""Spread of the chip bench's release latency over seeds (see flow/checks.mk)."""
import argparse
import collections
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

FIGURE = re.compile(r"^FIGURE latency_cycles (-?\d+)\s*$", re.M)
LANE = re.compile(r"^lane (\d): phase (-?[\d.]+) ns, skew (-?[\d.]+) ns, offset \d+\s*$", re.M)
BRANCH = re.compile(r"^branch (\d): (\d+) samples compared, \d+ not predictable, (\d+) rejoins\s*$", re.M)
RUNS = ["+test=latency +case=latency_r1", "+test=latency +case=latency_r3"]


def run(bench, arguments, seed, log):
    command = [bench] + shlex.split(arguments) + [f"+seed={seed}", f"+verilator+seed+{seed}"]
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    with open(log) as handle:
        text = handle.read()
    figures = FIGURE.findall(text)
    passed = status == 0 and "BENCH PASS" in text
    return figures, passed, lane_problems(text), branch_problems(text)


# The bench gives every run one lane at 0 and one at 81 ns of skew.
def lane_problems(text):
    skews = {int(lane): float(skew) for lane, _, skew in LANE.findall(text)}
    if sorted(skews) != list(range(8)):
        return [f"{len(skews)} lane lines"]
    if min(skews.values()) != 0.0 or max(skews.values()) != 81.0:
        return [f"skews {min(skews.values()):.3f} to {max(skews.values()):.3f} ns, not 0 to 81 ns"]
    return []


# The bench fails a branch whose first sample is not in the release slot's
# output cycle, and prints one line per branch at the end. All eight must
# have compared the same samples and never rejoined.
def branch_problems(text):
    lines = BRANCH.findall(text)
    if sorted(int(branch) for branch, _, _ in lines) != list(range(8)):
        return [f"{len(lines)} branch lines"]
    compared = {int(count) for _, count, _ in lines}
    rejoins = sum(int(count) for _, _, count in lines)
    if len(compared) != 1 or 0 in compared or rejoins:
        return [f"branches compared {sorted(compared)} samples with {rejoins} rejoins"]
    return []


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", required=True, help="the chip bench built with verilator --binary")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seeds", type=int, default=40)
    parser.add_argument("--run", action="append", help="bench plusargs of one run; the seed is added")
    parser.add_argument("--jobs", type=int, default=4)
    options = parser.parse_args()
    if not os.access(options.bench, os.X_OK):
        print(f"FAIL no bench at {options.bench}")
        sys.exit(1)
    os.makedirs(options.out, exist_ok=True)

    jobs = []
    for arguments in options.run or RUNS:
        label = re.sub(r"[^A-Za-z0-9]+", "_", " ".join(os.path.basename(item) for item in shlex.split(arguments))).strip("_")
        for seed in range(1, options.seeds + 1):
            jobs.append((arguments, seed, os.path.join(options.out, f"{label}_seed{seed}.log")))
    with ThreadPoolExecutor(options.jobs) as pool:
        results = list(pool.map(lambda job: run(options.bench, *job), jobs))

    # Every run must give exactly one figure and pass its own checks.
    histogram = collections.Counter()
    problems = []
    for (arguments, seed, log), (figures, passed, lanes, branches) in zip(jobs, results):
        if len(figures) != 1:
            problems.append(f"{arguments} +seed={seed}: {len(figures)} latency lines ({log})")
        else:
            histogram[int(figures[0])] += 1
        if not passed:
            problems.append(f"{arguments} +seed={seed}: bench did not pass ({log})")
        for problem in lanes + branches:
            problems.append(f"{arguments} +seed={seed}: {problem} ({log})")

    seeds = sorted({seed for _, seed, _ in jobs})
    print(f"latency_cycles over {len(jobs)} runs, seeds {seeds[0]} to {seeds[-1]}, "
          f"{len(jobs) // len(seeds)} cases")
    scale = max(histogram.values(), default=1)
    for value in sorted(histogram):
        print(f"{value:6d} {histogram[value]:4d} {'#' * max(1, 40 * histogram[value] // scale)}")
    for problem in problems:
        print(f"problem: {problem}")
    if len(histogram) == 1 and not problems:
        print(f"PASS latency {next(iter(histogram))} cycles in all {len(jobs)} runs, "
              f"skews 0 to 81 ns and all eight branches from the release slot in every run")
        sys.exit(0)
    print(f"FAIL {len(histogram)} latency values, {len(problems)} problems")
    sys.exit(1)


main()
