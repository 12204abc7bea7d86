#!/usr/bin/env python3
# ----------------------------------------------------------------------
# sweep_summary.py    Totals of the reset sweep logs
# ----------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

SWEEP_LINE = re.compile(r"^SWEEP (\S+): (\d+) points, (\d+) failures")
BENCH_LINE = re.compile(r"^BENCH (PASS|FAIL)")
EXIT_LINE = re.compile(r"^EXIT (\d+)$")
MISS_LINE = re.compile(r"^MISS ")
MISS_SHOWN = 12


def read_run(path):
    """Points, failures, whether the run completed, and its notes."""
    problems = []
    if not path.is_file():
        return 0, 1, False, [f"no log at {path}"]
    lines = path.read_text(errors="replace").splitlines()
    points = failures = None
    exit_code = None
    for line in lines:
        match = SWEEP_LINE.match(line)
        if match:
            points, failures = int(match.group(2)), int(match.group(3))
            continue
        match = BENCH_LINE.match(line)
        if match:
            points, failures = 1, int(match.group(1) == "FAIL")
            continue
        match = EXIT_LINE.match(line)
        if match:
            exit_code = int(match.group(1))

    if points is None:
        problems.append("no summary line (crash or time-out)")
        points, failures = 0, 1
    if exit_code is None:
        problems.append("no exit status recorded")
        failures = max(failures, 1)
    elif exit_code != 0 and failures == 0:
        problems.append(f"exit {exit_code} with no failed point (assertion or error in the design)")
        failures = 1
    elif exit_code == 0 and failures > 0:
        problems.append(f"exit 0 with {failures} failed points")
    completed = points > 0 and exit_code is not None
    misses = [line for line in lines if MISS_LINE.match(line)]
    return points, failures, completed, problems + misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", nargs="+", type=Path)
    parser.add_argument("--expect-failures", action="store_true",
                        help="pass only if every run completed and reported failed points")
    args = parser.parse_args()

    total_points = total_failures = 0
    caught = 0
    for path in args.logs:
        points, failures, completed, notes = read_run(path)
        total_points += points
        total_failures += failures
        caught += completed and failures > 0
        print(f"{path.stem:24s} {points:5d} points {failures:4d} failures")
        for note in notes[:MISS_SHOWN]:
            print(f"    {note}")
        if len(notes) > MISS_SHOWN:
            print(f"    ... {len(notes) - MISS_SHOWN} more")

    print(f"SWEEP TOTAL: {total_points} points, {total_failures} failures in {len(args.logs)} runs")
    if args.expect_failures:
        if caught != len(args.logs):
            print("BAD INPUT NOT CAUGHT")
            return 1
        print("Bad input caught")
        return 0
    return 1 if total_failures else 0


if __name__ == "__main__":
    sys.exit(main())
