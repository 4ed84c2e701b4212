#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# handoff_timing.py  Hand-off timing against the sign-off figures
# ------------------------------------------------------------------------------
"""Compare a level's timing on its hand-off views with its sign-off.

Usage: handoff_timing.py --signoff DIR --timing DIR --views DIR --level NAME --grade 9|10
                         [--modes M ...] [--corners C ...] [--lane-views DIR]

--signoff is the sign-off's output folder (report.json, timing/, parasitics/)
of the grade, --timing holds MODE_CORNER/slacks.tsv of
flow/common/handoff_timing.tcl, and --views the level's hand-off views, whose
constraints are LEVEL_<grade>g_MODE_CORNER.sdc. Both the sign-off run and the
timing on the views must hold the grade's high-rate period in every mode that
has a high-rate clock, or the comparison fails. For every mode and corner the
worst setup and hold slack must come within 0.5 ps or 1% of sign-off's
figure. A missing figure, file or line, or a line that cannot be read, fails.
Endpoint slacks, parasitics, reference pins, the layout and the lane views
are then compared with what sign-off read, to show where a difference comes
from.
"""

import argparse
import hashlib
import json
import re
import sys
from collections import Counter
from pathlib import Path

TOLERANCE_PS = 0.5
TOLERANCE_SHARE = 0.01
CHECKS = (("setup", "max"), ("hold", "min"))
SRAM_CELL = "fakeram_256x64"
TYPICAL_CORNER = "TT"
SHOWN = 3
REFERENCE = re.compile(r"-clock \[get_clocks \{([^}]+)\}\].*-reference_pin \[get_pins \{([^}]+)\}\]")
HIGH_RATE_CLOCK = re.compile(r"^create_clock -name \{?((?:ADC_HI|DSP_HI)\w*)\}? -period ([\d.]+)")
GRADES = (9, 10)


class ReadError(Exception):
    pass


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------
def read_slacks(path):
    """Return ({side: worst ns}, {side: {pin: (ns, role)}}) of a slacks.tsv."""
    worst = {}
    ends = {"max": {}, "min": {}}
    finished = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.rstrip("\n").split("\t")
            try:
                if words[0] == "slack" and len(words) == 5:
                    side, role, slack, pin = words[1], words[2], float(words[3]), words[4]
                    known = ends[side].get(pin)
                    if known is None or slack < known[0]:
                        ends[side][pin] = (slack, role)
                elif words[0] == "worst" and len(words) == 3:
                    worst[words[1]] = float(words[2])
                elif words[0] == "end":
                    finished = True
                else:
                    raise ValueError
            except (ValueError, KeyError):
                raise ReadError(f"{path}:{number}: cannot read '{line.strip()[:80]}'")
    if not finished:
        raise ReadError(f"{path}: ends early, without its closing line")
    return worst, ends


def read_signoff_ends(path):
    """Endpoint slacks of sign-off's sta.tsv, in the form of read_slacks."""
    ends = {"max": {}, "min": {}}
    references = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.rstrip("\n").split("\t")
            if words[0] == "slack":
                try:
                    side, role, slack, pin = words[1], words[2], float(words[4]), words[5]
                except (IndexError, ValueError):
                    raise ReadError(f"{path}:{number}: cannot read '{line.strip()[:80]}'")
                known = ends[side].get(pin)
                if known is None or slack < known[0]:
                    ends[side][pin] = (slack, role)
            elif words[0] == "reference" and len(words) >= 3:
                references.add((words[1], words[2]))
    return ends, references


def sdc_references(path):
    """The (clock, pin) pairs of the port budgets' reference pins."""
    found = set()
    with open(path) as handle:
        for line in handle:
            match = REFERENCE.search(line)
            if match:
                found.add((match.group(1), match.group(2)))
    return found


def digest(path, skip=None):
    """sha256 of a file, without the lines that match skip."""
    hashed = hashlib.sha256()
    with open(path, "rb") as handle:
        for line in handle:
            if skip is None or not skip.match(line):
                hashed.update(line)
    return hashed.hexdigest()


def through_sram(report):
    """Whether the first path of a report, the worst, passes a capture SRAM."""
    if not Path(report).exists():
        return False
    paths = Path(report).read_text().split("Startpoint:")
    return len(paths) > 1 and f"({SRAM_CELL})" in paths[1]


def high_rate_periods(path):
    """The periods in ns of the high-rate clocks of an effective.sdc, by name."""
    found = {}
    with open(path) as handle:
        for line in handle:
            match = HIGH_RATE_CLOCK.match(line)
            if match:
                found[match.group(1)] = float(match.group(2))
    return found


# ------------------------------------------------------------------------------
# Grade
# ------------------------------------------------------------------------------
def check_grade(args):
    """Faults where sign-off or the views' timing is not at the grade's period."""
    period_ns = 8.0 / args.grade
    faults = []
    for who, folder in (("sign-off", args.signoff / "timing"), ("hand-off timing", args.timing)):
        judged = 0
        for mode in args.modes:
            for corner in args.corners:
                path = folder / mode / corner / "effective.sdc" if who == "sign-off" \
                    else folder / f"{mode}_{corner}" / "effective.sdc"
                try:
                    periods = high_rate_periods(path)
                except OSError:
                    continue
                judged += bool(periods)
                wrong = {name: value for name, value in periods.items() if abs(value - period_ns) > 0.0005}
                if wrong:
                    name, value = sorted(wrong.items())[0]
                    faults.append(f"{who} {mode} {corner}: {name} has a period of {value:.5f} ns, "
                                  f"grade {args.grade} needs {period_ns:.5f} ns ({path})")
        if judged == 0:
            faults.append(f"{who}: no high-rate clock in any effective.sdc under {folder}, so its grade is unknown")
    return faults


# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------
def within(signoff, handoff):
    gap_ps = abs(handoff - signoff) * 1000.0
    return gap_ps <= TOLERANCE_PS or gap_ps <= TOLERANCE_SHARE * abs(signoff) * 1000.0


def compare_figures(args, figures):
    rows = []
    failed = 0
    for mode in args.modes:
        for corner in args.corners:
            path = args.timing / f"{mode}_{corner}" / "slacks.tsv"
            worst = {}
            problem = None
            try:
                worst, _ = read_slacks(path)
            except FileNotFoundError:
                problem = f"no {path}"
            except ReadError as error:
                problem = str(error)
            for check, side in CHECKS:
                key = f"{check}_slack_{mode}_{corner}_ns"
                signoff = figures.get(key)
                handoff = worst.get(side)
                note = ""
                if signoff is None:
                    result, note = "FAIL", f"sign-off has no {key}"
                elif handoff is None:
                    result, note = "FAIL", problem or f"no worst {side} slack in {path}"
                else:
                    result = "PASS" if within(signoff, handoff) else "FAIL"
                    report = args.timing / f"{mode}_{corner}" / f"worst_{side}.rpt"
                    if corner != TYPICAL_CORNER and through_sram(report):
                        note = "estimate: the worst path passes the SRAM's typical-only view"
                failed += result == "FAIL"
                rows.append((mode, corner, check, signoff, handoff, result, note))
    return rows, failed


def print_figures(rows):
    print("Worst slack, sign-off against hand-off views (ns, difference in ps)")
    print(f"{'mode':8} {'corner':6} {'check':6} {'sign-off':>11} {'hand-off':>11} {'diff':>9}  result")
    for mode, corner, check, signoff, handoff, result, note in rows:
        shown = [f"{value:11.6f}" if value is not None else f"{'missing':>11}" for value in (signoff, handoff)]
        gap = f"{(handoff - signoff) * 1000.0:9.3f}" if None not in (signoff, handoff) else f"{'-':>9}"
        line = f"{mode:8} {corner:6} {check:6} {shown[0]} {shown[1]} {gap}  {result}"
        print(line + (f"  ({note})" if note else ""))


# ------------------------------------------------------------------------------
# Causes
# ------------------------------------------------------------------------------
def compare_endpoints(args):
    """Endpoint by endpoint, the largest gap of each mode, corner and side."""
    print()
    print("Endpoint slacks, sign-off against hand-off views")
    print(f"{'mode':8} {'corner':6} {'side':5} {'ends':>7} {'unmatched':>9} {'largest gap ps':>15}  where")
    for mode in args.modes:
        for corner in args.corners:
            signoff_path = args.signoff / "timing" / mode / corner / "sta.tsv"
            handoff_path = args.timing / f"{mode}_{corner}" / "slacks.tsv"
            try:
                signoff_ends, _ = read_signoff_ends(signoff_path)
                _, handoff_ends = read_slacks(handoff_path)
            except (OSError, ReadError) as error:
                print(f"{mode:8} {corner:6} not compared: {error}")
                continue
            for side in ("max", "min"):
                ours, theirs = handoff_ends[side], signoff_ends[side]
                common = ours.keys() & theirs.keys()
                unmatched = len(ours.keys() ^ theirs.keys())
                gaps = sorted(((ours[pin][0] - theirs[pin][0]) * 1000.0, pin) for pin in common)
                largest = max(gaps, key=lambda item: abs(item[0]), default=(0.0, None))
                where = "-"
                if largest[1] is not None and abs(largest[0]) >= 0.0005:
                    where = f"{largest[1]} ({theirs[largest[1]][1]})"
                print(f"{mode:8} {corner:6} {side:5} {len(common):7d} {unmatched:9d} {largest[0]:15.3f}  {where}")


def compare_layout(args, inputs):
    manifest = args.views / "manifest.txt"
    match = re.search(r"^# layout sha256 (\w+)", manifest.read_text(), re.M) if manifest.exists() else None
    signed = [value for name, value in inputs.items() if name.endswith(f"/{args.level}.def")]
    if match is None or not signed:
        return [("layout", False, "layout: not compared, the manifest or sign-off's inputs name no DEF")]
    if match.group(1) in signed:
        return [("layout", False, "layout: the DEF that sign-off read")]
    return [("layout", True, "layout: not the DEF that sign-off read")]


def compare_parasitics(args):
    notes = []
    date = re.compile(rb"^\*DATE ")
    for corner in args.corners:
        ours = args.views / f"{args.level}_{corner}.spef"
        theirs = args.signoff / "parasitics" / f"{corner}.spef"
        missing = [str(path) for path in (ours, theirs) if not path.exists()]
        if missing:
            notes.append(("parasitics", False, f"parasitics {corner}: not compared, no {missing[0]}"))
        elif digest(ours, date) == digest(theirs, date):
            notes.append(("parasitics", False, f"parasitics {corner}: the same as sign-off's extraction"))
        else:
            notes.append(("parasitics", True, f"parasitics {corner}: differ from sign-off's extraction"))
    return notes


def sdc_lines(path):
    """The commands of an SDC file, each on one line."""
    text = re.sub(r"\\\n\s*", " ", path.read_text())
    return Counter(line for line in text.splitlines() if not line.startswith("#"))


def compare_constraints(args):
    """The constraints as each timer held them, line for line, in sign-off's units."""
    notes = []
    for mode in args.modes:
        for corner in args.corners:
            ours = args.timing / f"{mode}_{corner}" / "effective.sdc"
            theirs = args.signoff / "timing" / mode / corner / "effective.sdc"
            missing = [str(path) for path in (ours, theirs) if not path.exists()]
            if missing:
                notes.append(("constraints", False, f"constraints {mode} {corner}: not compared, no {missing[0]}"))
                continue
            only_ours = sorted((sdc_lines(ours) - sdc_lines(theirs)).elements())
            only_theirs = sorted((sdc_lines(theirs) - sdc_lines(ours)).elements())
            if not only_ours and not only_theirs:
                notes.append(("constraints", False, f"constraints {mode} {corner}: as sign-off read them"))
                continue
            counts = [", ".join(f"{count} {command}" for command, count in
                                sorted(Counter(line.split()[0] for line in lines).items())) or "none"
                      for lines in (only_ours, only_theirs)]
            notes.append(("constraints", True,
                          f"constraints {mode} {corner}: differ, only here {counts[0]}, "
                          f"only at sign-off {counts[1]}"))
    return notes


def compare_references(args):
    notes = []
    for mode in args.modes:
        for corner in args.corners:
            sta_file = args.signoff / "timing" / mode / corner / "sta.tsv"
            sdc = args.views / f"{args.level}_{args.grade}g_{mode}_{corner}.sdc"
            missing = [str(path) for path in (sdc, sta_file) if not path.exists()]
            if missing:
                notes.append(("reference pins", False, f"reference pins {mode} {corner}: not compared, no {missing[0]}"))
                continue
            _, theirs = read_signoff_ends(sta_file)
            ours = sdc_references(sdc)
            if ours == theirs:
                notes.append(("reference pins", False,
                              f"reference pins {mode} {corner}: the same {len(ours)} as sign-off's"))
            else:
                notes.append(("reference pins", True,
                              f"reference pins {mode} {corner}: differ, here {sorted(ours - theirs)[:SHOWN]}"))
    return notes


def compare_lane_views(args, inputs):
    notes = []
    for corner in args.corners:
        ours = args.lane_views / f"tiadc_lane_{corner}.lib"
        used = [(name, value) for name, value in inputs.items() if name.endswith(f"tiadc_lane_{corner}.lib")]
        if not ours.exists() or not used:
            notes.append(("lane view", False, f"lane view {corner}: not compared, no {ours} or none in sign-off's inputs"))
        elif used[0][1] == digest(ours):
            notes.append(("lane view", False, f"lane view {corner}: the one sign-off read ({used[0][0]})"))
        else:
            notes.append(("lane view", True,
                          f"lane view {corner}: differs, sign-off read {used[0][0]} and this run {ours}"))
    return notes


def compare_inputs(args, report):
    """Print how each input compares with sign-off's, and return the causes found."""
    inputs = report.get("inputs", {})
    notes = compare_layout(args, inputs) + compare_parasitics(args) + compare_constraints(args) \
        + compare_references(args)
    if args.lane_views:
        notes += compare_lane_views(args, inputs)
    print()
    print("Inputs, sign-off against hand-off views")
    for _, _, text in notes:
        print(f"  {text}")
    return sorted({cause for cause, differs, _ in notes if differs})


EXPLANATIONS = {
    "layout": "The views come from another layout than sign-off's, so sign-off must run again on this one.",
    "parasitics": "The parasitics differ from sign-off's extraction, so every wire delay may differ.",
    "constraints": "The constraints as read differ from sign-off's, which means the SDC files changed after "
                   "sign-off ran, and a new sign-off run is needed to compare them.",
    "reference pins": "Other reference pins move every port budget by the gap between the two pins' clock arrival.",
    "lane view": "A different lane view moves every path through a lane pin. The layout's lane views and the "
                 "hand-off ones take the same extraction, so the two agree once make views-lane has been run "
                 "again on the final lane and sign-off has read them.",
}


def print_causes(causes):
    if not causes:
        print("  Every input compared above is sign-off's own.")
        return
    for cause in causes:
        print(f"  {cause}: {EXPLANATIONS[cause]}")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--signoff", type=Path, required=True)
    parser.add_argument("--timing", type=Path, required=True)
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--grade", type=int, choices=GRADES, required=True, help="speed grade, GS/s")
    parser.add_argument("--modes", nargs="+", default=["func_hi", "func_lo", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--lane-views", type=Path)
    args = parser.parse_args()

    try:
        report = json.loads((args.signoff / "report.json").read_text())
        figures = report["figures"]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL: cannot read sign-off's figures: {error}")
        return 1

    print(f"Grade {args.grade} GS/s: high-rate period {8.0 / args.grade:.5f} ns, sign-off run {args.signoff}")
    grade_faults = check_grade(args)
    for fault in grade_faults:
        print(f"  FAIL {fault}")
    print()

    rows, failed = compare_figures(args, figures)
    print_figures(rows)
    compare_endpoints(args)
    causes = compare_inputs(args, report)
    print()
    print("Causes of a difference")
    print_causes(causes)

    print()
    passed = len(rows) - failed
    failed += len(grade_faults)
    print(f"handoff timing {args.level} at {args.grade} GS/s: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
