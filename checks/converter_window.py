#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# converter_window.py  Converter data windows from the lane's timing views
# ------------------------------------------------------------------------------
"""Usage: converter_window.py --run RUN VIEWS_DIR OUTPUT [--limits FILE]

Reads tiadc_lane_SS.lib, _TT.lib and _FF.lib in VIEWS_DIR and writes the
window of the converter pins, counted from the clock at the lane's own pin, as
a reStructuredText include. A missing file, pin, arc or table, or a line that
cannot be read, fails the run and leaves OUTPUT as it was.
"""

import argparse
import bisect
import hashlib
import itertools
import re
import shlex
import sys
import tomllib
from pathlib import Path

CELL = "tiadc_lane"
CORNERS = ("SS", "TT", "FF")
MODES = (("func_hi", "clk_hi"), ("func_lo", "clk_lo"))
DATA = "adc_data"
OUTPUTS = ("adc_index", "adc_trim")
DATA_BITS = 120
INDEX_BITS = 32
TRIM_BITS = 80

# The writer of the views keeps the early clock-to-output of each arc in a
# second group marked by an sdf_cond, and says so in a comment at the top.
EARLY_MARK = "Early times stand in the groups with an sdf_cond"

# A BUFx4 into the 11 fF of a clock pin gives about 50 ps at SS, and less
# into a data pin.
TRANSITION_PS = 50.0
LOAD_FF = 5.0


class ViewError(Exception):
    pass


# ------------------------------------------------------------------------------
# Liberty reader
# ------------------------------------------------------------------------------
TOKEN = re.compile(r"""
    (?P<space>[ \t\r\f]+|\\\r?\n)
  | (?P<newline>\n)
  | (?P<comment>/\*.*?\*/|//[^\n]*)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<punct>[(){}:;,])
  | (?P<word>[^\s(){}:;,"\\]+)
""", re.S | re.X)


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens_of(text, name):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ViewError(f"{name} line {line}: cannot read {text[position:position + 20]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind in ("punct", "word"):
            tokens.append((kind, value, line))
        elif kind == "string":
            tokens.append((kind, value[1:-1].replace("\\\n", ""), line))
        line += value.count("\n")
        position = match.end()
    return tokens


def parse_statements(tokens, position, group, name):
    """Fill group from tokens until its closing brace; return the position after it."""
    while True:
        if position >= len(tokens):
            raise ViewError(f"{name}: file ends inside {group.kind} from line {group.line}")
        kind, value, line = tokens[position]
        if kind == "punct" and value == "}":
            return position + 1
        if kind != "word":
            raise ViewError(f"{name} line {line}: statement starts with {value!r}")
        position += 1
        if position >= len(tokens):
            raise ViewError(f"{name} line {line}: file ends after {value}")
        _, mark, _ = tokens[position]
        if mark == ":":
            parts = []
            position += 1
            while position < len(tokens) and tokens[position][1] != ";":
                if tokens[position][0] == "punct":
                    raise ViewError(f"{name} line {tokens[position][2]}: attribute {value} not closed by ';'")
                parts.append(tokens[position][1])
                position += 1
            if position >= len(tokens) or not parts:
                raise ViewError(f"{name} line {line}: attribute {value} has no value")
            group.attributes[value] = " ".join(parts)
            position += 1
        elif mark == "(":
            args, position = parse_args(tokens, position + 1, name, line)
            if position >= len(tokens):
                raise ViewError(f"{name} line {line}: file ends after {value}(...)")
            closing = tokens[position][1]
            if closing == "{":
                child = Group(value, args, line)
                position = parse_statements(tokens, position + 1, child, name)
                group.groups.append(child)
            elif closing == ";":
                group.complex.setdefault(value, []).append(args)
                position += 1
            else:
                raise ViewError(f"{name} line {tokens[position][2]}: {value}(...) followed by {closing!r}")
        else:
            raise ViewError(f"{name} line {line}: {value} followed by {mark!r}")


def parse_args(tokens, position, name, line):
    args = []
    expect_value = True
    while position < len(tokens):
        kind, value, _ = tokens[position]
        if kind == "punct" and value == ")":
            return args, position + 1
        if kind == "punct" and value == ",":
            if expect_value:
                raise ViewError(f"{name} line {line}: empty argument")
            expect_value = True
        elif kind in ("word", "string") and expect_value:
            args.append(value)
            expect_value = False
        else:
            raise ViewError(f"{name} line {tokens[position][2]}: {value!r} in an argument list")
        position += 1
    raise ViewError(f"{name} line {line}: argument list not closed")


def read_library(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise ViewError(f"{path}: {error.strerror}")
    name = Path(path).name
    tokens = tokens_of(text, name)
    if len(tokens) < 4 or tokens[0][1] != "library" or tokens[1][1] != "(":
        raise ViewError(f"{name}: does not begin with library(...)")
    args, position = parse_args(tokens, 2, name, tokens[0][2])
    if position >= len(tokens) or tokens[position][1] != "{":
        raise ViewError(f"{name}: library(...) has no body")
    library = Group("library", args, tokens[0][2])
    position = parse_statements(tokens, position + 1, library, name)
    if position != len(tokens):
        raise ViewError(f"{name} line {tokens[position][2]}: text after the library")
    return library, text


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------
def numbers(text, where):
    try:
        return [float(item) for item in text.replace("\\", " ").split(",") if item.strip()]
    except ValueError:
        raise ViewError(f"{where}: {text[:40]!r} is not a list of numbers")


class Table:
    def __init__(self, group, templates, where):
        template = group.args[0] if group.args else ""
        if template == "scalar":
            self.variables = []
            self.indices = []
        elif template in templates:
            self.variables, self.indices = templates[template]
            self.indices = list(self.indices)
        else:
            raise ViewError(f"{where}: template {template!r} not defined")
        for number in range(len(self.variables)):
            if f"index_{number + 1}" in group.complex:
                self.indices[number] = numbers(group.complex[f"index_{number + 1}"][0][0], where)
        if "values" not in group.complex:
            raise ViewError(f"{where}: {group.kind} has no values")
        rows = [numbers(row, where) for row in group.complex["values"][0]]
        if len(self.variables) <= 1:
            self.values = [value for row in rows for value in row]
            shape = [len(self.values)]
            expected = [len(self.indices[0]) if self.variables else 1]
        else:
            self.values = rows
            shape = [len(rows)] + [len(row) for row in rows]
            expected = [len(self.indices[0])] + [len(self.indices[1])] * len(self.indices[0])
        if shape != expected:
            raise ViewError(f"{where}: {group.kind} does not match its template's size")
        for index in self.indices:
            if any(later <= earlier for earlier, later in zip(index, index[1:])):
                raise ViewError(f"{where}: {group.kind} index is not increasing")

    def at(self, point):
        if not self.variables:
            return self.values[0]
        if len(self.variables) == 1:
            low, high, weight = segment(self.indices[0], point[0])
            return self.values[low] + weight * (self.values[high] - self.values[low])
        low1, high1, weight1 = segment(self.indices[0], point[0])
        low2, high2, weight2 = segment(self.indices[1], point[1])
        rows = []
        for row in (self.values[low1], self.values[high1]):
            rows.append(row[low2] + weight2 * (row[high2] - row[low2]))
        return rows[0] + weight1 * (rows[1] - rows[0])

    def extreme(self, settings, pick, where):
        """Largest or smallest value over the ranges and fixed values in settings.

        Each cell is linear along its axes, so the extremes over a box lie on
        the box's corners or where index lines cross it."""
        candidates = []
        for variable, index in zip(self.variables, self.indices):
            if variable not in settings:
                raise ViewError(f"{where}: table variable {variable} not understood")
            low, high = settings[variable]
            candidates.append(sorted({low, high} | {value for value in index if low < value < high}))
        return pick(self.at(point) for point in itertools.product(*candidates))


def segment(index, value):
    if len(index) == 1:
        return 0, 0, 0.0
    low = min(max(bisect.bisect_right(index, value) - 1, 0), len(index) - 2)
    return low, low + 1, (value - index[low]) / (index[low + 1] - index[low])


def templates_of(library, name):
    templates = {}
    for group in library.children("lu_table_template"):
        if not group.args:
            raise ViewError(f"{name} line {group.line}: template without a name")
        variables = []
        indices = []
        for number in (1, 2, 3):
            variable = group.attributes.get(f"variable_{number}")
            if variable is None:
                break
            if f"index_{number}" not in group.complex:
                raise ViewError(f"{name} line {group.line}: template {group.args[0]} has no index_{number}")
            variables.append(variable)
            indices.append(numbers(group.complex[f"index_{number}"][0][0], f"{name} line {group.line}"))
        if len(variables) > 2:
            raise ViewError(f"{name} line {group.line}: template {group.args[0]} has three variables")
        templates[group.args[0]] = (variables, indices)
    return templates


# ------------------------------------------------------------------------------
# Pins and arcs
# ------------------------------------------------------------------------------
def pins_of(cell):
    pins = {}
    for group in cell.children("pin") + [pin for bus in cell.children("bus") for pin in bus.children("pin")]:
        for name in group.args:
            pins[name] = group
    return pins


def arcs(pin, clock, timing_type):
    return [group for group in pin.children("timing")
            if group.attributes.get("related_pin") == clock
            and group.attributes.get("timing_type") == timing_type]


def arc_extreme(arcs_found, table_kinds, templates, settings, pick, where):
    values = []
    for arc in arcs_found:
        tables = [group for group in arc.groups if group.kind in table_kinds]
        if not tables:
            raise ViewError(f"{where}: arc line {arc.line} has no {' or '.join(table_kinds)}")
        for group in tables:
            values.append(Table(group, templates, f"{where} line {group.line}").extreme(settings, pick, where))
    return pick(values)


def view_figures(path, corner, widths, transition, load):
    library, text = read_library(path)
    name = Path(path).name
    if library.args != [f"{CELL}_{corner}"]:
        raise ViewError(f"{name}: library is {' '.join(library.args) or 'unnamed'}, not {CELL}_{corner}")
    if EARLY_MARK not in text:
        raise ViewError(f"{name}: the view does not say which clock-to-output arcs are early")
    cells = [cell for cell in library.children("cell") if cell.args == [CELL]]
    if len(cells) != 1:
        raise ViewError(f"{name}: {len(cells)} cells named {CELL}")
    templates = templates_of(library, name)
    pins = pins_of(cells[0])

    edges = {"related_pin_transition": (0.0, transition), "constrained_pin_transition": (0.0, transition)}
    drive = {"input_net_transition": (0.0, transition), "total_output_net_capacitance": (load, load)}
    figures = {}
    for mode, clock in MODES:
        if clock not in pins:
            raise ViewError(f"{name}: no pin {clock}")
        figures[mode] = {}

        # data in
        setups, holds = [], []
        for bit in range(widths[DATA]):
            pin_name = f"{DATA}[{bit}]"
            if pin_name not in pins:
                raise ViewError(f"{name}: no pin {pin_name}")
            where = f"{name} {pin_name} from {clock}"
            for timing_type, found in (("setup_rising", setups), ("hold_rising", holds)):
                chosen = arcs(pins[pin_name], clock, timing_type)
                if not chosen:
                    raise ViewError(f"{where}: no {timing_type} arc")
                value = arc_extreme(chosen, ("rise_constraint", "fall_constraint"), templates, edges, max, where)
                found.append((value, pin_name))
        figures[mode][DATA] = {"setup": max(setups), "hold": max(holds),
                               "setup_spread": (min(setups)[0], max(setups)[0]),
                               "hold_spread": (min(holds)[0], max(holds)[0])}

        # index and trim out
        for port in OUTPUTS:
            earliest, latest = [], []
            for bit in range(widths[port]):
                pin_name = f"{port}[{bit}]"
                if pin_name not in pins:
                    raise ViewError(f"{name}: no pin {pin_name}")
                where = f"{name} {pin_name} from {clock}"
                chosen = arcs(pins[pin_name], clock, "rising_edge")
                early = [arc for arc in chosen if "sdf_cond" in arc.attributes]
                late = [arc for arc in chosen if "sdf_cond" not in arc.attributes]
                if not early:
                    raise ViewError(f"{where}: no early rising_edge arc")
                if not late:
                    raise ViewError(f"{where}: no late rising_edge arc")
                kinds = ("cell_rise", "cell_fall")
                earliest.append((arc_extreme(early, kinds, templates, drive, min, where), pin_name))
                latest.append((arc_extreme(late, kinds, templates, drive, max, where), pin_name))
            figures[mode][port] = {"early": min(earliest), "late": max(latest)}
    return figures


# ------------------------------------------------------------------------------
# Specification's budgets
# ------------------------------------------------------------------------------
def budgets_of(path):
    try:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
    except OSError as error:
        raise ViewError(f"{path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        raise ViewError(f"{path}: {error}")
    timing = limits.get("timing", {})
    budgets = {}
    for mode, clock in MODES:
        periods = [entry["period_ns"] for entry in timing.get("clock", [])
                   if clock in entry.get("name", []) and mode in entry.get("modes", [])]
        inputs = [entry["input_ns"] for entry in timing.get("port", [])
                  if DATA in entry.get("name", []) and mode in entry.get("modes", []) and "input_ns" in entry]
        outputs = [entry["output_ns"] for entry in timing.get("port", [])
                   if set(OUTPUTS) <= set(entry.get("name", [])) and mode in entry.get("modes", [])
                   and "output_ns" in entry]
        for label, found in (("period of " + clock, periods), ("input budget of " + DATA, inputs),
                             ("output budget of " + ", ".join(OUTPUTS), outputs)):
            if len(found) != 1:
                raise ViewError(f"{path}: {len(found)} entries give the {label} in {mode}")
        budgets[mode] = {"period": periods[0] * 1000.0,
                         "input": [value * 1000.0 for value in inputs[0]],
                         "output": [value * 1000.0 for value in outputs[0]]}
    return budgets


# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------
def rst_table(caption, header, rows):
    columns = list(zip(*([line for line in header] + rows)))
    widths = [max(len(cell) for cell in column) for column in columns]
    rule = "   " + "  ".join("=" * width for width in widths)
    lines = [f".. table:: {caption}", ""]
    lines.append(rule)
    for line in header:
        lines.append("   " + "  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())
    lines.append(rule)
    for row in rows:
        lines.append("   " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def ps(value):
    return f"{value:.1f}"


def render(figures, budgets, command, run, hashes, widths, transition, load):
    lines = [f".. Generated by `{command}` from the lane views of run {run}.",
             ".. View hashes (SHA-256, first 12 digits): "
             + ", ".join(f"{corner} {hashes[corner][:12]}" for corner in CORNERS) + ".", "",
             "The window at the lane pins is given below for each corner and rate. Each figure is the worst case",
             f"over the pins of its port and over clock and data transitions from 0 to {transition:g} ps at the pins,",
             f"with {load:g} fF on each index and trim pin.", ""]

    header = [["corner", "mode", "clock", "setup", "hold", "converter output", "specification,"],
              ["", "", "pin", "(ps)", "(ps)", "delay at the pin (ps)", "from the registers (ps)"]]
    rows = []
    for corner in CORNERS:
        for mode, clock in MODES:
            data = figures[corner][mode][DATA]
            period = budgets[mode]["period"]
            low, high = budgets[mode]["input"]
            rows.append([corner, mode, clock, ps(data["setup"][0]), ps(data["hold"][0]),
                         f"{ps(data['hold'][0])} to {ps(period - data['setup'][0])}",
                         f"{low:.0f} to {high:.0f}"])
    lines += rst_table(f"Converter data at the lane pins ({DATA}, {widths[DATA]} pins)", header, rows)
    lines.append("")

    header = [["corner", "mode", "clock", "port", "clock to output", "left to the", "left to the",
               "specification,"],
              ["", "", "pin", "", "(ps)", "converter's setup", "converter's hold", "from the registers (ps)"],
              ["", "", "", "", "", "(ps)", "(ps)", ""]]
    rows = []
    for corner in CORNERS:
        for mode, clock in MODES:
            period = budgets[mode]["period"]
            low, high = budgets[mode]["output"]
            for port in OUTPUTS:
                early = figures[corner][mode][port]["early"][0]
                late = figures[corner][mode][port]["late"][0]
                rows.append([corner, mode, clock, port, f"{ps(early)} to {ps(late)}", ps(period - late),
                             ps(early), f"{low:.0f} to {high:.0f}"])
    lines += rst_table(f"Index and trim at the lane pins ({widths['adc_index']} and {widths['adc_trim']} pins)",
                       header, rows)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Converter data windows from the lane's timing views")
    parser.add_argument("views", help="folder with tiadc_lane_SS.lib, _TT.lib and _FF.lib")
    parser.add_argument("output", help="reStructuredText include to write")
    parser.add_argument("--run", required=True, help="run whose layout the views come from")
    parser.add_argument("--limits", default="signoff/tiadc_lane.limits.toml")
    parser.add_argument("--transition", type=float, default=TRANSITION_PS, help="largest pin transition, ps")
    parser.add_argument("--load", type=float, default=LOAD_FF, help="load on index and trim pins, fF")
    parser.add_argument("--data-bits", type=int, default=DATA_BITS)
    parser.add_argument("--index-bits", type=int, default=INDEX_BITS)
    parser.add_argument("--trim-bits", type=int, default=TRIM_BITS)
    options = parser.parse_args()
    widths = {DATA: options.data_bits, "adc_index": options.index_bits, "adc_trim": options.trim_bits}

    try:
        budgets = budgets_of(options.limits)
        figures = {}
        hashes = {}
        for corner in CORNERS:
            path = Path(options.views) / f"{CELL}_{corner}.lib"
            figures[corner] = view_figures(path, corner, widths, options.transition, options.load)
            hashes[corner] = hashlib.sha256(path.read_bytes()).hexdigest()
    except ViewError as error:
        print(f"FAIL  converter window: {error}")
        return 1

    for corner in CORNERS:
        for mode, clock in MODES:
            data = figures[corner][mode][DATA]
            print(f"{corner} {mode}: {DATA} setup {ps(data['setup_spread'][0])} to {ps(data['setup_spread'][1])}"
                  f" (worst {data['setup'][1]}), hold {ps(data['hold_spread'][0])} to {ps(data['hold_spread'][1])}"
                  f" (worst {data['hold'][1]})")
            for port in OUTPUTS:
                early, late = figures[corner][mode][port]["early"], figures[corner][mode][port]["late"]
                print(f"{corner} {mode}: {port} earliest {ps(early[0])} ({early[1]}), latest {ps(late[0])} ({late[1]})")

    command = shlex.join(["python3"] + sys.argv)
    text = render(figures, budgets, command, options.run, hashes, widths, options.transition, options.load)
    Path(options.output).parent.mkdir(parents=True, exist_ok=True)
    Path(options.output).write_text(text)
    pins = sum(widths.values())
    print(f"PASS  converter window: {len(CORNERS)} views, {pins} pins, written to {options.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
