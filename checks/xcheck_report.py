#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# xcheck_report.py  Judge a four-state simulation for unknown control outputs
# ------------------------------------------------------------------------------
"""Hold the log of a four-state reset simulation to the control-output rule.

Usage: xcheck_report.py LEVEL LOG [--status N]

LEVEL is tiadc_lane or tiadc_top. After the reset has acted, no control output
of the level may be unknown in any sample. Data outputs are reported but not
judged, because they are qualified by a valid, ready or acknowledge. The script
exits 1 on an unknown control output, a control output that the bench does
not watch, or a log that it cannot read to the end.
"""

import argparse
import re
import sys

CONTROL = {
    "tiadc_lane": ["adc_index", "adc_trim", "out_valid", "out_rst_n", "cfg_ack", "out_clk"],
    "tiadc_top": ["dsp_valid", "pready", "pslverr", "irq"]
                 + [f"adc{lane}_{name}" for lane in range(8) for name in ("index", "trim")],
}
MIN_SAMPLES = 200

WATCH = re.compile(r"^XCHECK watch (\w+)$")
UNKNOWN = re.compile(r"^XCHECK unknown ([\d.]+) (\w+) ([01xzXZ]+)$")
READ = re.compile(r"^XCHECK read ([0-9a-fA-F]+) ([0-9a-fA-FxzXZ]+)$")
SAMPLES = re.compile(r"^XCHECK samples (\d+) from_ns ([\d.]+)$")


def main():
    parser = argparse.ArgumentParser(description="Judge a four-state reset simulation")
    parser.add_argument("level", choices=sorted(CONTROL))
    parser.add_argument("log")
    parser.add_argument("--status", type=int, default=0)
    args = parser.parse_args()

    faults = []
    try:
        with open(args.log, errors="replace") as handle:
            lines = [line.strip() for line in handle]
    except OSError as error:
        print(f"FAIL  four-state simulation log unreadable: {error}")
        return 1

    if args.status == 124:
        faults.append("the simulation timed out")
    elif args.status == 127:
        faults.append("the simulator was not found")
    elif args.status != 0:
        faults.append(f"the simulator exited with status {args.status}")

    watched = []
    unknown = {}
    first_unknown = {}
    samples = None
    verdicts = []
    for number, text in enumerate(lines, 1):
        if re.search(r"\b(ERROR|Error|error)\b|BENCH FAIL", text):
            faults.append(f"line {number}: {text[:160]}")
        if text.startswith("XCHECK"):
            if match := WATCH.match(text):
                watched.append(match.group(1))
            elif match := UNKNOWN.match(text):
                port = match.group(2)
                unknown[port] = unknown.get(port, 0) + 1
                first_unknown.setdefault(port, float(match.group(1)))
            elif match := READ.match(text):
                if re.search(r"[xzXZ]", match.group(2)):
                    faults.append(f"register read at {match.group(1)} returned {match.group(2)}")
            elif match := SAMPLES.match(text):
                samples = int(match.group(1))
            else:
                faults.append(f"line {number} not understood: {text[:160]}")
        elif text.startswith("BENCH"):
            verdicts.append(text)

    if samples is None:
        faults.append("no samples line: the run did not finish")
    elif samples < MIN_SAMPLES:
        faults.append(f"{samples} samples, {MIN_SAMPLES} needed")
    if verdicts != ["BENCH PASS"]:
        faults.append(f"bench verdict {verdicts or 'missing'}")

    control = CONTROL[args.level]
    for port in control:
        if port not in watched:
            faults.append(f"control output {port} is not watched by the bench")
        elif port in unknown:
            faults.append(f"control output {port} unknown in {unknown[port]} samples, first at {first_unknown[port]:.3f} ns")
    data = [port for port in watched if port not in control]

    print(f"level        {args.level}")
    print(f"samples      {samples if samples is not None else 'none'}")
    print(f"control      {len(control)} outputs, {sum(1 for port in control if port in unknown)} ever unknown")
    for port in data:
        state = f"unknown in {unknown[port]} samples (qualified data, not judged)" if port in unknown else "always known"
        print(f"  {port:<12} {state}")
    print(f"FIGURE xcheck_unknown_control_outputs {sum(1 for port in control if port in unknown)}")
    for fault in faults[:30]:
        print(f"  {fault}")
    print("FAIL  four-state reset simulation" if faults else "PASS  four-state reset simulation")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
