#!/usr/bin/env python3
"""Judge a backpressure run of the simulator for the release stall trials.

release_stall.py passes LOG EXIT NAME   the run passed: exit 0, BENCH PASS as
                                        its last line, all 34 trials run, and
                                        no ERROR line at all
release_stall.py stops LOG EXIT NAME    the run was refused by the release
                                        latency assertion alone, once in each
                                        trial whose stall falls in a release's
                                        own cycle (F + 14 and F + 22, with and
                                        without the read-back beat), and ran to
                                        the end of the trials

A missing or empty log or exit file, or an unknown mode, fails.
"""
import re
import sys

TRIALS = 34
TRIAL = re.compile(r"^release stall trial: hd_ready low in cycle F \+ (\d+), (read-back beat in cycle F - 1|no read-back beat)$")
SUMMARY = re.compile(r"^release stall trials: 34 requests of 8 positions")
ASSERTION = re.compile(r"^ERROR: \S*spe_reorder\.v:\d+: first beat of a release reached hd later than 6 cycles$")
EXPECTED_STOPS = sorted((stall, kind) for stall in (14, 22)
                        for kind in ("read-back beat in cycle F - 1", "no read-back beat"))


def read(mode, log_path, exit_path):
    try:
        with open(log_path) as handle:
            lines = [line.rstrip("\n") for line in handle]
        with open(exit_path) as handle:
            code = int(handle.read().strip())
    except (OSError, ValueError) as error:
        sys.exit(f"release_stall: {mode}: cannot read the run: {error}")
    if not lines:
        sys.exit(f"release_stall: {mode}: empty log {log_path}")
    return lines, code


def trials(lines):
    current = None
    seen = []
    stops = []
    others = []
    for line in lines:
        match = TRIAL.match(line)
        if match:
            current = (int(match.group(1)), match.group(2))
            seen.append(current)
        elif ASSERTION.match(line):
            stops.append(current)
        elif "ERROR" in line:
            others.append(line)
    return seen, stops, others


def main():
    if len(sys.argv) != 5 or sys.argv[1] not in ("passes", "stops"):
        sys.exit(__doc__)
    mode, log_path, exit_path, name = sys.argv[1:]
    lines, code = read(mode, log_path, exit_path)
    seen, stops, others = trials(lines)
    summary = [line for line in lines if SUMMARY.match(line)]
    problems = []
    if len(seen) != TRIALS or len(summary) != 1:
        problems.append(f"{len(seen)} of {TRIALS} trials and {len(summary)} summary lines")
    if mode == "passes":
        if code != 0:
            problems.append(f"exit {code}")
        if lines[-1] != "BENCH PASS":
            problems.append(f"last line {lines[-1]!r}")
        if stops:
            problems.append(f"{len(stops)} release latency assertions, first in trial {stops[0]}")
        if others:
            problems.append(f"{len(others)} other ERROR lines, first {others[0]!r}")
    else:
        if code == 0:
            problems.append("exit 0")
        if others:
            problems.append(f"{len(others)} other ERROR lines, first {others[0]!r}")
        if sorted(stops, key=lambda stop: (stop is None, stop)) != EXPECTED_STOPS:
            problems.append(f"release latency assertions in trials {stops}, expected {EXPECTED_STOPS}")
    if problems:
        print(f"release_stall: {name}: " + "; ".join(problems))
        sys.exit(1)
    if mode == "passes":
        print(f"release_stall: {name}: {len(seen)} trials, BENCH PASS, no failed assertion")
    else:
        print(f"release_stall: {name}: stopped by the release latency assertion in trials "
              + ", ".join(f"F + {stall} ({kind})" for stall, kind in stops))


if __name__ == "__main__":
    main()
