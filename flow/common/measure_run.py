#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# measure_run.py  Peak memory and time of a running process tree
# ----------------------------------------------------------------------------
"""Samples the resident memory of a process and all its descendants until it
exits, and writes the peak and the elapsed time as one line of CSV."""

import argparse
import os
import sys
import time


# ----------------------------------------------------------------------------
# Process table
# ----------------------------------------------------------------------------
def process_table():
    parents = {}
    memory = {}
    page_kb = os.sysconf("SC_PAGE_SIZE") // 1024
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        pid = int(entry)
        try:
            with open(f"/proc/{pid}/stat") as stat:
                fields = stat.read().rsplit(")", 1)[1].split()
            with open(f"/proc/{pid}/statm") as statm:
                resident_pages = int(statm.read().split()[1])
        except (OSError, IndexError, ValueError):
            continue
        parents[pid] = int(fields[1])
        memory[pid] = resident_pages * page_kb
    return parents, memory


def tree_kb(root):
    parents, memory = process_table()
    children = {}
    for pid, parent in parents.items():
        children.setdefault(parent, []).append(pid)
    total = 0
    pending = [root]
    while pending:
        pid = pending.pop()
        total += memory.get(pid, 0)
        pending.extend(children.get(pid, []))
    return total


# ----------------------------------------------------------------------------
# Sampling
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pid", type=int, required=True, help="process to follow")
    parser.add_argument("--name", required=True, help="name of the run in the output line")
    parser.add_argument("--out", required=True, help="CSV file that the line is appended to")
    parser.add_argument("--interval", type=float, default=5.0, help="seconds between samples")
    args = parser.parse_args()

    if not os.path.exists(f"/proc/{args.pid}"):
        sys.exit(f"measure_run: process {args.pid} is not running")

    start = time.time()
    peak_kb = 0
    samples = 0
    while os.path.exists(f"/proc/{args.pid}"):
        peak_kb = max(peak_kb, tree_kb(args.pid))
        samples += 1
        time.sleep(args.interval)

    # A run shorter than one interval has no useful peak
    if samples < 2:
        sys.exit(f"measure_run: {args.name} ended after {samples} sample, no peak measured")

    elapsed = time.time() - start
    new_file = not os.path.exists(args.out)
    with open(args.out, "a") as out:
        if new_file:
            out.write("run,peak_gb,minutes,samples\n")
        out.write(f"{args.name},{peak_kb / 1048576:.1f},{elapsed / 60:.1f},{samples}\n")
    print(f"{args.name}: peak {peak_kb / 1048576:.1f} GB, {elapsed / 60:.1f} min")


if __name__ == "__main__":
    main()
