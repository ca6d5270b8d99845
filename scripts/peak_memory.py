#!/usr/bin/env python3
"""Run a command and record the peak resident memory of its whole process tree."""
import argparse
import os
import signal
import subprocess
import sys
import time


def children_map():
    parents = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as stat:
                text = stat.read()
        except (FileNotFoundError, ProcessLookupError, PermissionError):
            continue
        # the command name may hold spaces, so the fields count from its closing parenthesis
        fields = text[text.rindex(")") + 2:].split()
        parents.setdefault(int(fields[1]), []).append(int(entry))
    return parents


def resident_kib(pid):
    try:
        with open(f"/proc/{pid}/status") as status:
            for line in status:
                if line.startswith("VmRSS:"):
                    return int(line.split()[1])
    except (FileNotFoundError, ProcessLookupError, PermissionError):
        return 0
    return 0


def tree_kib(root):
    parents = children_map()
    total = 0
    count = 0
    queue = [root]
    while queue:
        pid = queue.pop()
        total += resident_kib(pid)
        count += 1
        queue.extend(parents.get(pid, []))
    return total, count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="file for the peak and the time")
    parser.add_argument("--interval", type=float, default=2.0)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        sys.exit("peak_memory: no command given")
    if not os.path.exists("/proc/self/status"):
        sys.exit("peak_memory: /proc is not readable, so no memory can be measured")

    start = time.time()
    process = subprocess.Popen(command)
    peak = 0
    peak_processes = 0
    peak_at = 0.0
    samples = 0
    try:
        while process.poll() is None:
            kib, count = tree_kib(process.pid)
            samples += 1
            if kib > peak:
                peak, peak_processes, peak_at = kib, count, time.time() - start
            time.sleep(args.interval)
    except KeyboardInterrupt:
        process.send_signal(signal.SIGINT)
        process.wait()
        raise
    seconds = time.time() - start
    status = process.returncode

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as out:
        out.write(f"command {' '.join(command)}\n")
        out.write(f"status {status}\n")
        out.write(f"seconds {seconds:.0f}\n")
        out.write(f"samples {samples}\n")
        out.write(f"peak_mib {peak / 1024:.0f}\n")
        out.write(f"peak_processes {peak_processes}\n")
        out.write(f"peak_at_seconds {peak_at:.0f}\n")
    print(f"peak_memory: {peak / 1024:.0f} MiB over {peak_processes} processes at {peak_at:.0f} s, "
          f"{seconds:.0f} s in all, status {status} ({args.out})")
    if samples == 0:
        sys.exit("peak_memory: the command ended before one sample was taken")
    sys.exit(status if status >= 0 else 128 - status)


if __name__ == "__main__":
    main()
