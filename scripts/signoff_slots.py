#!/usr/bin/env python3
"""How many sign-off levels can run side by side in the memory and cores at hand."""
import argparse
import sys


def fail(message):
    sys.exit(f"signoff_slots: {message}")


def read_peaks(path):
    peaks = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            fields = text.split()
            if len(fields) < 3 or not fields[1].isdigit() or not fields[2].isdigit():
                fail(f"{path}:{number}: unparsed line: {line.rstrip()}")
            peaks[fields[0]] = (int(fields[1]), int(fields[2]))
    return peaks


def available_mib(path):
    with open(path) as meminfo:
        for line in meminfo:
            fields = line.split()
            if fields and fields[0] == "MemAvailable:":
                if len(fields) != 3 or fields[2] != "kB" or not fields[1].isdigit():
                    fail(f"{path}: unparsed line: {line.rstrip()}")
                return int(fields[1]) // 1024
    fail(f"{path}: no MemAvailable line")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", nargs="+")
    parser.add_argument("--peaks", required=True, help="level, threads and peak MiB of its sign-off")
    parser.add_argument("--meminfo", default="/proc/meminfo")
    parser.add_argument("--threads", type=int, required=True, help="threads of each sign-off run")
    parser.add_argument("--cores", type=int, required=True)
    parser.add_argument("--reserve", type=int, default=3072, help="MiB left to the rest of the machine")
    parser.add_argument("--margin", type=float, default=1.1, help="factor on the measured peaks")
    args = parser.parse_args()

    peaks = read_peaks(args.peaks)
    measured = []
    for level in args.levels:
        if level not in peaks:
            fail(f"no measured peak for level {level} in {args.peaks}")
        threads, peak = peaks[level]
        # a run with fewer threads runs fewer tools at once, so a peak taken at
        # more threads bounds it; one taken at fewer does not
        if threads < args.threads:
            fail(f"the peak of {level} was measured at {threads} threads, fewer than {args.threads}")
        measured.append(peak)

    # the largest peaks together, as if they all fell at one moment
    measured.sort(reverse=True)
    free = available_mib(args.meminfo) - args.reserve
    by_memory = 0
    while by_memory < len(measured) and sum(measured[:by_memory + 1]) * args.margin <= free:
        by_memory += 1
    by_cores = args.cores // args.threads
    slots = min(len(args.levels), by_memory, by_cores)
    print(f"signoff_slots: {free} MiB free after a reserve of {args.reserve} MiB; peaks {measured} MiB "
          f"x {args.margin}: {by_memory} by memory, {by_cores} by {args.cores} cores at {args.threads} threads",
          file=sys.stderr)
    if slots < 1:
        fail("not enough memory or cores for one sign-off level")
    print(slots)


if __name__ == "__main__":
    main()
