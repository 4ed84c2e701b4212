#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# switch_report.py  Judge a clock switch simulation log
# ------------------------------------------------------------------------------
"""Hold the log of the lane clock switch simulation to the specification.

Usage: switch_report.py LOG [--grade 9|10] [--status N] [--switches N] [--resets N] [--reversals N]

--status is the simulator's exit status (124 is a time-out). Every switch line
of the bench is read again here, so the verdict does not rest on the bench's
own. The script prints a summary and FIGURE lines, and exits 1 on any miss or
on a log that it cannot read to the end.

--grade sets the shortest allowed out_clk phase (400 ps at 9 GS/s, 360 ps at
10 GS/s), and the bench's SETUP line must then show that grade's clocks. Logs
written before the bench printed its SETUP line are read at 9 GS/s.
"""

import argparse
import re
import sys

MIN_PULSE_PS = {9: 400.0, 10: 360.0}
HI_PERIOD_PS = {9: 888.9, 10: 800.0}
LO_PERIOD_PS = 1333.3
SWITCH_CYCLES = 4

PLAIN = re.compile(r"^SWITCH (\d+) (hi|lo)_to_(hi|lo) request_ns ([\d.]+) old_cycles (\d+) new_cycles (\d+)$")
REVERSED = re.compile(r"^REVERSED (\d+) (hi|lo)_to_(hi|lo) request_ns ([\d.]+) reversed_after_ns ([\d.]+) "
                      r"settled_ns (-?[\d.]+) changes (\d+)$")
RESET = re.compile(r"^RESET (\d+) (hi|lo)_to_(hi|lo) request_ns ([\d.]+) reset_after_ns ([\d.]+) "
                   r"held_ns ([\d.]+) settled_ns (-?[\d.]+)$")
SETUP = re.compile(r"^SETUP grade (\d+) hi_period_ps ([\d.]+) lo_period_ps ([\d.]+) min_pulse_ps ([\d.]+)$")
SUMMARY = re.compile(r"^SUMMARY hi_to_lo (\d+) lo_to_hi (\d+) reset (\d+) reversed (\d+) edges (\d+) ambiguous (\d+)$")
FIGURE = re.compile(r"^FIGURE (\w+) (-?[\d.]+)$")
KEYWORDS = ("SETUP", "SWITCH", "REVERSED", "RESET", "SUMMARY", "FIGURE", "BENCH")
FIGURES = ("switch_min_pulse_ps", "switch_min_high_ps", "switch_min_low_ps",
           "switch_old_cycles_max", "switch_new_cycles_max", "switch_settle_ns_max")


def main():
    parser = argparse.ArgumentParser(description="Judge a clock switch simulation log")
    parser.add_argument("log")
    parser.add_argument("--grade", type=int, choices=sorted(MIN_PULSE_PS))
    parser.add_argument("--status", type=int, default=0)
    parser.add_argument("--switches", type=int, default=50)
    parser.add_argument("--resets", type=int, default=1)
    parser.add_argument("--reversals", type=int, default=1)
    args = parser.parse_args()

    faults = []
    try:
        with open(args.log, errors="replace") as handle:
            lines = [line.rstrip("\n") for line in handle]
    except OSError as error:
        print(f"FAIL  switch simulation log unreadable: {error}")
        return 1

    if args.status == 124:
        faults.append("the simulation timed out")
    elif args.status == 127:
        faults.append("the simulator was not found")
    elif args.status != 0:
        faults.append(f"the simulator exited with status {args.status}")

    # ------------------------------------------------------------------------------
    # Read every line of the bench
    # ------------------------------------------------------------------------------
    bench_errors = []
    plain = {"hi_to_lo": [], "lo_to_hi": []}
    reversed_switches = []
    reset_switches = []
    setups = []
    summary = None
    figures = {}
    verdicts = []
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if re.search(r"\b(ERROR|Error|error)\b|BENCH FAIL", text):
            bench_errors.append(f"line {number}: {text[:160]}")
        if not text.startswith(KEYWORDS):
            continue
        if match := SETUP.match(text):
            setups.append((int(match.group(1)),) + tuple(float(value) for value in match.groups()[1:]))
        elif match := PLAIN.match(text):
            old_cycles, new_cycles = int(match.group(5)), int(match.group(6))
            plain[f"{match.group(2)}_to_{match.group(3)}"].append((old_cycles, new_cycles))
            if old_cycles > SWITCH_CYCLES:
                faults.append(f"switch {match.group(1)}: old clock ran {old_cycles} cycles after the request")
            if new_cycles > SWITCH_CYCLES:
                faults.append(f"switch {match.group(1)}: new clock started after {new_cycles} cycles")
        elif match := REVERSED.match(text):
            reversed_switches.append(float(match.group(6)))
            if float(match.group(6)) < 0:
                faults.append(f"reversed switch {match.group(1)} never settled")
        elif match := RESET.match(text):
            reset_switches.append(float(match.group(7)))
            if float(match.group(7)) < 0:
                faults.append(f"reset in switch {match.group(1)}: clock never came back")
        elif match := SUMMARY.match(text):
            summary = [int(value) for value in match.groups()]
        elif match := FIGURE.match(text):
            figures[match.group(1)] = float(match.group(2))
        elif text.startswith("BENCH PASS") or text.startswith("BENCH FAIL"):
            verdicts.append(text)
        else:
            faults.append(f"line {number} not understood: {text[:160]}")

    # ------------------------------------------------------------------------------
    # Judge
    # ------------------------------------------------------------------------------
    grade = args.grade if args.grade is not None else 9
    min_pulse_limit = MIN_PULSE_PS[grade]
    if args.grade is not None and not setups:
        faults.append("no SETUP line: the bench's clocks are unknown")
    for bench_grade, hi_ps, lo_ps, pulse_ps in setups[:1]:
        if bench_grade != grade:
            faults.append(f"the bench ran at grade {bench_grade}, the check is at grade {grade}")
        if abs(hi_ps - HI_PERIOD_PS[grade]) > 0.5 or abs(lo_ps - LO_PERIOD_PS) > 0.5:
            faults.append(f"the bench's clocks are {hi_ps} and {lo_ps} ps, grade {grade} needs "
                          f"{HI_PERIOD_PS[grade]} and {LO_PERIOD_PS} ps")
        if abs(pulse_ps - min_pulse_limit) > 0.5:
            faults.append(f"the bench's pulse floor is {pulse_ps} ps, grade {grade} needs {min_pulse_limit:.0f} ps")
    if len(setups) > 1:
        faults.append(f"{len(setups)} SETUP lines: more than one run in the log")
    if summary is None:
        faults.append("no SUMMARY line: the run did not finish")
    else:
        counted = [len(plain["hi_to_lo"]), len(plain["lo_to_hi"]), len(reset_switches), len(reversed_switches)]
        if summary[:4] != counted:
            faults.append(f"summary {summary[:4]} disagrees with the switch lines {counted}")
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        faults.append(f"figures missing: {' '.join(missing)}")
    if verdicts != ["BENCH PASS"]:
        faults.append(f"bench verdict {verdicts or 'missing'}")

    for way in ("hi_to_lo", "lo_to_hi"):
        if len(plain[way]) < args.switches:
            faults.append(f"{len(plain[way])} switches {way}, {args.switches} needed")
    if len(reset_switches) < args.resets:
        faults.append(f"{len(reset_switches)} switches with a reset, {args.resets} needed")
    if len(reversed_switches) < args.reversals:
        faults.append(f"{len(reversed_switches)} reversed switches, {args.reversals} needed")

    min_pulse = figures.get("switch_min_pulse_ps")
    if min_pulse is not None and min_pulse < min_pulse_limit:
        faults.append(f"shortest out_clk phase {min_pulse:.0f} ps, limit {min_pulse_limit:.0f} ps")

    worst_old = max((old for way in plain.values() for old, _ in way), default=-1)
    worst_new = max((new for way in plain.values() for _, new in way), default=-1)
    print(f"grade        {grade} GS/s, high rate {HI_PERIOD_PS[grade]:.1f} ps, low rate {LO_PERIOD_PS:.1f} ps, "
          f"shortest phase allowed {min_pulse_limit:.0f} ps")
    print(f"switches     hi_to_lo {len(plain['hi_to_lo'])}  lo_to_hi {len(plain['lo_to_hi'])}  "
          f"with reset {len(reset_switches)}  reversed {len(reversed_switches)}")
    print(f"worst        old clock {worst_old} cycles  new clock {worst_new} cycles  (limit {SWITCH_CYCLES})")
    if min_pulse is not None:
        print(f"FIGURE switch_min_pulse_ps {min_pulse:.0f}")
    if worst_old >= 0:
        print(f"FIGURE switch_old_cycles_max {worst_old}")
        print(f"FIGURE switch_new_cycles_max {worst_new}")
    for fault in faults[:20]:
        print(f"  {fault}")
    if len(faults) > 20:
        print(f"  ... {len(faults) - 20} more")
    if bench_errors:
        print(f"  {len(bench_errors)} errors in the log, the first:")
        for error in bench_errors[:10]:
            print(f"    {error}")
    failed = faults or bench_errors
    print("FAIL  clock switch simulation" if failed else "PASS  clock switch simulation")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
