#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# latency_report.py  Lane latency bound and equality across lanes
# ------------------------------------------------------------------------------
"""Hold the benches' latency figures to the specification.

Usage: latency_report.py [--grade 9|10] --lane LOG [LOG ...] --top LOG [LOG ...]

The lane bench gives the latency from the converter port to out_data in lane
cycles, for each rate:
    FIGURE latency_cycles_hi 6
The top bench gives, for each lane and rate, the time from a converter sample
to its word on the DSP bus:
    FIGURE latency_ps_lane3_lo 26521
The lane latency must be at most 7 cycles at both rates at 9 GS/s, and 6 at
10 GS/s, and the eight lanes' figures of one rate must lie within half a
period of each other, so that they count the same number of cycles; the
bench's lane clocks differ in phase by a few picoseconds each, which the
figures carry.

The half period is the bench's own, from the first line of each log:
    lane_tb: test workload, seed 1, clk_hi 0.88889 ns, clk_lo 1.33333 ns
    run rate, seed 1, high-rate period 0.88889 ns
The benches keep the 9 GS/s periods at both grades, so at 10 GS/s the cycle
counts are what the grade is judged on. With --grade that line is needed in
every log; logs without it are read at the 9 GS/s periods, and only without
--grade. The script exits 1 on a miss, or when a figure is missing or
unreadable.
"""

import argparse
import re
import sys

LIMIT_CYCLES = {9: 7, 10: 6}
DEFAULT_PERIOD_PS = {"hi": 888.89, "lo": 1333.33}
RATES = ("hi", "lo")
LANES = 8

LANE_FIGURE = re.compile(r"^FIGURE latency_cycles_(hi|lo) (\d+)$")
TOP_FIGURE = re.compile(r"^FIGURE latency_ps_lane(\d)_(hi|lo) (-?\d+)$")
LANE_CLOCKS = re.compile(r"^lane_tb: test .*, clk_hi ([\d.]+) ns, clk_lo ([\d.]+) ns$")
TOP_CLOCKS = re.compile(r"^run .*, high-rate period ([\d.]+) ns$")


def bench_periods(lines):
    """The bench's periods in ps by rate, from its first line, or None."""
    for line in lines[:5]:
        if match := LANE_CLOCKS.match(line):
            return {"hi": float(match.group(1)) * 1000.0, "lo": float(match.group(2)) * 1000.0}
        if match := TOP_CLOCKS.match(line):
            # the top bench's low rate is 1.5 high-rate periods
            return {"hi": float(match.group(1)) * 1000.0, "lo": float(match.group(1)) * 1500.0}
    return None


def read(paths, pattern, faults, periods=None, need_periods=False):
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
        if periods is not None:
            own = bench_periods(lines)
            if own is None and need_periods:
                faults.append(f"{path}: no first line with the bench's clock periods")
            elif own is not None:
                periods[path] = own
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
    parser.add_argument("--grade", type=int, choices=sorted(LIMIT_CYCLES), help="speed grade, GS/s")
    parser.add_argument("--lane", nargs="+", required=True, help="lane bench logs")
    parser.add_argument("--top", nargs="+", required=True, help="top bench logs")
    args = parser.parse_args()
    faults = []
    grade = args.grade if args.grade is not None else 9
    limit_cycles = LIMIT_CYCLES[grade]
    print(f"grade {grade} GS/s, lane latency limit {limit_cycles} cycles")

    # ------------------------------------------------------------------------------
    # Lane latency in cycles
    # ------------------------------------------------------------------------------
    lane_cycles = {}
    for rate, cycles in read(args.lane, LANE_FIGURE, faults):
        lane_cycles[rate] = max(lane_cycles.get(rate, 0), int(cycles))
    for rate in RATES:
        if rate not in lane_cycles:
            faults.append(f"no lane latency at the {rate} rate (FIGURE latency_cycles_{rate} N)")
        elif lane_cycles[rate] > limit_cycles:
            faults.append(f"lane latency {lane_cycles[rate]} cycles at the {rate} rate, limit {limit_cycles}")
        else:
            print(f"lane latency {rate}  {lane_cycles[rate]} cycles (limit {limit_cycles})")

    # ------------------------------------------------------------------------------
    # Equality across lanes
    # ------------------------------------------------------------------------------
    per_lane = {rate: {} for rate in RATES}
    periods = {}
    for lane, rate, value in read(args.top, TOP_FIGURE, faults, periods, args.grade is not None):
        per_lane[rate][int(lane)] = int(value)
    if len({tuple(sorted(value.items())) for value in periods.values()}) > 1:
        faults.append("the top's bench logs ran at different periods: "
                      + ", ".join(f"{path} {value['hi']:.2f} ps" for path, value in periods.items()))
    period_ps = next(iter(periods.values()), DEFAULT_PERIOD_PS)
    print(f"bench periods {period_ps['hi']:.2f} / {period_ps['lo']:.2f} ps"
          + ("" if periods else " (no period line in the logs, 9 GS/s periods taken)"))
    if abs(period_ps["hi"] - 8000.0 / grade) > 0.5:
        print(f"  note: the benches ran the high rate at {period_ps['hi']:.2f} ps, not at the grade's "
              f"{8000.0 / grade:.2f} ps; cycle counts and equality across lanes do not depend on the period")
    for rate in RATES:
        figures = per_lane[rate]
        missing = [lane for lane in range(LANES) if lane not in figures]
        if missing:
            faults.append(f"no latency at the {rate} rate for lanes {' '.join(map(str, missing))} "
                          f"(FIGURE latency_ps_lane<i>_{rate} N)")
            continue
        spread = max(figures.values()) - min(figures.values())
        limit = period_ps[rate] / 2.0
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
