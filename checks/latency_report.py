#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# latency_report.py  Lane latency bound and equality across lanes
# ------------------------------------------------------------------------------
"""Hold the benches' latency figures to the specification.

Usage: latency_report.py --lane LOG [LOG ...] --top LOG [LOG ...]

The lane bench gives the latency from the converter port to out_data in lane
cycles, for each rate:
    FIGURE latency_cycles_hi 6
The top bench gives, for each lane and rate, the time from a converter sample
to its word on the DSP bus:
    FIGURE latency_ps_lane3_lo 26521
The lane latency must be at most 7 cycles at both rates, and the eight lanes'
figures of one rate must lie within half a period of each other, so that they
count the same number of cycles; the bench's lane clocks differ in phase by a
few picoseconds each, which the figures carry.
The script exits 1 on a miss, or when a figure is missing or unreadable.
"""

import argparse
import re
import sys

LIMIT_CYCLES = 7
PERIOD_PS = {"hi": 888.89, "lo": 1333.33}
RATES = ("hi", "lo")
LANES = 8

LANE_FIGURE = re.compile(r"^FIGURE latency_cycles_(hi|lo) (\d+)$")
TOP_FIGURE = re.compile(r"^FIGURE latency_ps_lane(\d)_(hi|lo) (-?\d+)$")


def read(paths, pattern, faults):
    found = []
    for path in paths:
        try:
            with open(path, errors="replace") as handle:
                lines = [line.strip() for line in handle]
        except OSError as error:
            faults.append(f"log unreadable: {error}")
            continue
        if "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
            faults.append(f"{path}: the bench did not pass")
        for line in lines:
            if line.startswith("FIGURE latency"):
                match = pattern.match(line)
                if match:
                    found.append(match.groups())
                elif not line.startswith("FIGURE latency_ps "):
                    faults.append(f"{path}: line not understood: {line[:120]}")
    return found


def main():
    parser = argparse.ArgumentParser(description="Lane latency bound and equality across lanes")
    parser.add_argument("--lane", nargs="+", required=True, help="lane bench logs")
    parser.add_argument("--top", nargs="+", required=True, help="top bench logs")
    args = parser.parse_args()
    faults = []

    # ------------------------------------------------------------------------------
    # Lane latency in cycles
    # ------------------------------------------------------------------------------
    lane_cycles = {}
    for rate, cycles in read(args.lane, LANE_FIGURE, faults):
        lane_cycles[rate] = max(lane_cycles.get(rate, 0), int(cycles))
    for rate in RATES:
        if rate not in lane_cycles:
            faults.append(f"no lane latency at the {rate} rate (FIGURE latency_cycles_{rate} N)")
        elif lane_cycles[rate] > LIMIT_CYCLES:
            faults.append(f"lane latency {lane_cycles[rate]} cycles at the {rate} rate, limit {LIMIT_CYCLES}")
        else:
            print(f"lane latency {rate}  {lane_cycles[rate]} cycles (limit {LIMIT_CYCLES})")

    # ------------------------------------------------------------------------------
    # Equality across lanes
    # ------------------------------------------------------------------------------
    per_lane = {rate: {} for rate in RATES}
    for lane, rate, value in read(args.top, TOP_FIGURE, faults):
        per_lane[rate][int(lane)] = int(value)
    for rate in RATES:
        figures = per_lane[rate]
        missing = [lane for lane in range(LANES) if lane not in figures]
        if missing:
            faults.append(f"no latency at the {rate} rate for lanes {' '.join(map(str, missing))} "
                          f"(FIGURE latency_ps_lane<i>_{rate} N)")
            continue
        spread = max(figures.values()) - min(figures.values())
        limit = PERIOD_PS[rate] / 2.0
        print(f"top latency {rate}   " + " ".join(f"{figures[lane]}" for lane in range(LANES))
              + f" ps, spread {spread} ps (limit {limit:.0f})")
        print(f"FIGURE latency_spread_ps_{rate} {spread}")
        if spread >= limit:
            faults.append(f"lane latencies at the {rate} rate differ by {spread} ps")

    for fault in faults:
        print(f"  {fault}")
    print("FAIL  latency across lanes" if faults else "PASS  latency across lanes")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
