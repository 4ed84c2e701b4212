#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# cell_models.py  Kit cell models for every Vt a netlist uses
# ------------------------------------------------------------------------------
"""Write simulation models for the ASAP7 cells of one or more netlists.

Usage: cell_models.py --out FILE NETLIST [NETLIST ...]

The platform ships behavioural models for the RVT cells only. Each LVT and
SLVT cell is the same function under another name, so its model is the RVT
module renamed. Only the cells that the netlists instantiate are written, with
the primitives they need. The script exits 1 when a cell has no RVT model.
"""

import argparse
import os
import re
import sys
from pathlib import Path

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
MODEL_DIR = Path(FLOW_HOME) / "platforms/asap7/verilog/stdcell"
MODEL_GLOB = "asap7sc7p5t_*_RVT_*.v"

CELL = re.compile(r"\b([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL)\b")
MODULE = re.compile(r"^module\s+([A-Za-z0-9]+)_ASAP7_75t_R\b")
PRIMITIVE_GUARD = re.compile(r"^`ifdef\s+(_udp_def_\w+)")
# Cells with no function have no model in the behavioural files.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


# ------------------------------------------------------------------------------
# Platform models
# ------------------------------------------------------------------------------
def read_models(paths):
    """Return ({base name: module text}, {guard: primitive text})."""
    modules = {}
    primitives = {}
    for path in paths:
        lines = path.read_text().splitlines(keepends=True)
        index = 0
        while index < len(lines):
            line = lines[index]
            if line.startswith("`celldefine"):
                end = index
                while not lines[end].startswith("`endcelldefine"):
                    end += 1
                    if end == len(lines):
                        raise ValueError(f"{path}: `celldefine without end at line {index + 1}")
                block = lines[index:end + 1]
                names = [MODULE.match(text) for text in block]
                names = [match.group(1) for match in names if match]
                if len(names) != 1:
                    raise ValueError(f"{path}: cell block at line {index + 1} holds {len(names)} modules")
                modules[names[0]] = "".join(block)
                index = end + 1
                continue
            guard = PRIMITIVE_GUARD.match(line)
            if guard:
                end = index
                while not lines[end].startswith("`endif"):
                    end += 1
                    if end == len(lines):
                        raise ValueError(f"{path}: primitive guard without end at line {index + 1}")
                primitives.setdefault(guard.group(1), "".join(lines[index:end + 1]))
                index = end + 1
                continue
            index += 1
    return modules, primitives


# ------------------------------------------------------------------------------
# Netlist cells
# ------------------------------------------------------------------------------
def used_cells(netlists):
    cells = set()
    for path in netlists:
        with open(path) as handle:
            for line in handle:
                for match in CELL.finditer(line):
                    cells.add((match.group(1), match.group(2)))
    return cells


def main():
    parser = argparse.ArgumentParser(description="Kit cell models for the Vts of a netlist")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("netlists", nargs="+", type=Path)
    args = parser.parse_args()

    sources = sorted(MODEL_DIR.glob(MODEL_GLOB))
    if not sources:
        print(f"FAIL  no RVT models under {MODEL_DIR}")
        return 1
    for path in args.netlists:
        if not path.is_file():
            print(f"FAIL  netlist {path} not found")
            return 1

    modules, primitives = read_models(sources)
    cells = used_cells(args.netlists)
    if not cells:
        print("FAIL  no ASAP7 cell found in the netlists")
        return 1

    missing = sorted(f"{base}_ASAP7_75t_{vt}" for base, vt in cells
                     if base not in modules and not PHYSICAL.match(base))
    if missing:
        print(f"FAIL  {len(missing)} cells have no RVT model: {' '.join(missing[:20])}")
        return 1

    # Cells without function get empty modules, so that a routed netlist links.
    text = ["// Generated from the platform's RVT models; not for the repository.\n",
            "`timescale 1ns/10ps\n"]
    text.extend(primitives[name] for name in sorted(primitives))
    for base, vt in sorted(cells):
        name = f"{base}_ASAP7_75t_{vt}"
        if base in modules:
            text.append(re.sub(r"\b" + base + r"_ASAP7_75t_R\b", name, modules[base]))
        else:
            text.append(f"module {name};\nendmodule\n")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("".join(text))
    counts = {}
    for _, vt in cells:
        counts[vt] = counts.get(vt, 0) + 1
    summary = " ".join(f"{vt}VT {counts[vt]}" for vt in sorted(counts))
    print(f"PASS  {len(cells)} cell models ({summary}) written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
