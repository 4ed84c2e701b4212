# ----------------------------------------------------------------------------
# cli.py  Vector generation and loop figures
# ----------------------------------------------------------------------------

import argparse
import sys

from . import vectors


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 model")
    commands = parser.add_subparsers(dest="command", required=True)

    generate = commands.add_parser("vectors", help="write the lane testbench vectors")
    generate.add_argument("--out", default="tests/cases/lane")
    generate.add_argument("--scenario", action="append", choices=sorted(vectors.SCENARIOS))

    figures = commands.add_parser("figures", help="print the calibration loop figures")
    figures.add_argument("--only", action="append",
                         choices=["convergence", "drift", "stability", "noise", "sign", "anchor"])
    figures.add_argument("--quick", action="store_true", help="shorter runs")

    arguments = parser.parse_args(argv)
    if arguments.command == "vectors":
        names = arguments.scenario or list(vectors.SCENARIOS)
        command = "python3 model vectors --out " + arguments.out
        for name in names:
            trace = vectors.write_scenario(vectors.SCENARIOS[name], arguments.out, command)
            print(f"{name}: {len(trace.adc_data)} lines, {len(trace.commits) - 1} commits")
    elif arguments.command == "figures":
        from . import figures as figure_module
        figure_module.report(arguments.only, arguments.quick, sys.stdout)
