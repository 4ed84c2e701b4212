#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# vt_share.py  SLVT share, SLVT flops and SLVT clock-tree cells
# ------------------------------------------------------------------------------
"""Count the threshold voltage of every standard cell in a netlist or a DEF.

Usage: vt_share.py DESIGN [--limit PCT] [--clock PORT ...] [--lef FILE ...]

DESIGN is a flat Verilog netlist (.v) or a DEF (.def). The SLVT share is taken
over the cells that have a function, so fill, tap and decap cells are left out,
and macros and hardened blocks are counted apart. Clock-tree cells are the
buffers, inverters, gates and clock gates on a path from a clock port, or from
a block's clock output, to a register's clock pin. The script exits 1 when a
target is missed or the file cannot be read to the end.
"""

import argparse
import os
import re
import sys
from collections import defaultdict, deque
from pathlib import Path

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LEF_DIR = Path(FLOW_HOME) / "platforms/asap7/lef"

SLVT_LIMIT_PCT = 32.0
CELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7")
STORAGE = re.compile(r"^(DFF|SDF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_PORT = re.compile(r"(^|_)clk($|_)|^pclk$|clock")
SINK_PIN = re.compile(r"^(CLK|clk|clock)$")


class ParseError(Exception):
    pass


# ------------------------------------------------------------------------------
# Pin directions
# ------------------------------------------------------------------------------
def read_lef_pins(paths):
    """Return {cell: {pin: direction}} from LEF files."""
    pins = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    pins[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return pins


# ------------------------------------------------------------------------------
# Verilog netlist
# ------------------------------------------------------------------------------
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def bit_names(tokens):
    """Join a net expression's tokens into bit names (one for a scalar or a bit)."""
    text = []
    for token in tokens:
        text.append(token[1:] if token.startswith("\\") else token)
    return "".join(text)


def expression_bits(tokens):
    """Bit names of a connection: a net, a bit, a range or a concatenation of them."""
    if not tokens:
        return []
    if tokens[0] != "{":
        if "[" in tokens and ":" in tokens:
            name = bit_names(tokens[:tokens.index("[")])
            high, low = int(tokens[tokens.index("[") + 1]), int(tokens[tokens.index(":") + 1])
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [bit_names(tokens)]
    if tokens[-1] != "}":
        raise ParseError(f"concatenation not understood: {' '.join(tokens[:12])}")
    bits = []
    element = []
    for token in tokens[1:-1] + [","]:
        if token == ",":
            bits.extend(expression_bits(element))
            element = []
        elif token in ("{", "}"):
            raise ParseError(f"nested concatenation not read: {' '.join(tokens[:12])}")
        else:
            element.append(token)
    return bits


def read_verilog(path):
    """Return (instances {name: cell}, connections [(inst, pin, net)], ports {name: dir}, aliases)."""
    source = Path(path).read_text()
    source = re.sub(r"/\*.*?\*/", " ", source, flags=re.S)
    source = re.sub(r"//[^\n]*", " ", source)
    tokens = TOKEN.findall(source)
    instances = {}
    connections = []
    ports = {}
    aliases = []
    modules = 0
    index = 0

    def statement():
        nonlocal index
        start = index
        while index < len(tokens) and tokens[index] != ";":
            index += 1
        if index == len(tokens):
            raise ParseError(f"statement without ';' after '{' '.join(tokens[start:start + 6])}'")
        index += 1
        return tokens[start:index - 1]

    while index < len(tokens):
        words = statement() if tokens[index] != "endmodule" else [tokens[index]]
        if words == ["endmodule"]:
            index += 1
            continue
        head = words[0]
        if head == "module":
            modules += 1
            if modules > 1:
                raise ParseError("more than one module: the netlist must be flat")
            continue
        if head in ("input", "output", "inout"):
            names = [word for word in words[1:] if re.match(r"^(\\\S+|[A-Za-z_][\w$]*)$", word)
                     and word not in ("wire", "reg", "logic", "signed")]
            width = None
            if "[" in words:
                width = (int(words[words.index("[") + 1]), int(words[words.index("[") + 3]))
            for name in names:
                name = name.lstrip("\\")
                if width:
                    low, high = min(width), max(width)
                    for bit in range(low, high + 1):
                        ports[f"{name}[{bit}]"] = head
                else:
                    ports[name] = head
            continue
        if head in ("wire", "reg", "supply0", "supply1", "tri"):
            continue
        if head == "assign":
            if "=" not in words:
                raise ParseError(f"assign without '=': {' '.join(words[:12])}")
            split = words.index("=")
            left, right = bit_names(words[1:split]), bit_names(words[split + 1:])
            if "{" in left or "{" in right:
                raise ParseError(f"concatenated assign not read: {' '.join(words[:12])}")
            aliases.append((right, left))
            continue
        # instance: CELL [#(...)] NAME ( .PIN(net), ... )
        if (len(words) < 4 or words[2] != "(" or not re.match(r"^[A-Za-z_]\w*$", words[0])
                or not re.match(r"^(\\\S+|[A-Za-z_][\w$]*)$", words[1])):
            raise ParseError(f"statement not understood: {' '.join(words[:12])}")
        cell, name = words[0], words[1].lstrip("\\")
        instances[name] = cell
        body = words[3:-1]
        position = 0
        while position < len(body):
            if body[position] == ",":
                position += 1
                continue
            if body[position] != "." or body[position + 2] != "(":
                raise ParseError(f"instance {name}: ordered or odd connection near '{' '.join(body[position:position + 5])}'")
            pin = body[position + 1]
            depth = 1
            end = position + 3
            while depth:
                if body[end] == "(":
                    depth += 1
                elif body[end] == ")":
                    depth -= 1
                end += 1
            for net in expression_bits(body[position + 3:end - 1]):
                connections.append((name, pin, net))
            position = end
    if modules != 1:
        raise ParseError("no module found")
    return instances, connections, ports, aliases


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------
def read_def(path):
    instances = {}
    connections = []
    ports = {}
    section = None
    buffer = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if buffer.strip():
                    raise ParseError(f"{section}: statement without ';' at the end")
                section = None
                continue
            buffer += " " + line.strip()
            if not buffer.rstrip().endswith(";"):
                continue
            statement, buffer = buffer.strip(), ""
            parts = statement.split()
            if parts[0] != "-":
                raise ParseError(f"{section}: statement not understood: {statement[:100]}")
            if section == "COMPONENTS":
                instances[parts[1].replace("\\", "")] = parts[2]
            elif section == "PINS":
                direction = re.search(r"\+ DIRECTION (\w+)", statement)
                if not direction:
                    raise ParseError(f"PINS: {parts[1]} has no direction")
                ports[parts[1].replace("\\", "")] = direction.group(1).lower()
            elif section == "NETS":
                net = parts[1].replace("\\", "")
                head = statement.split("+")[0]
                for first, second in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    if first == "PIN":
                        connections.append((None, second.replace("\\", ""), net))
                    else:
                        connections.append((first.replace("\\", ""), second, net))
    if not instances:
        raise ParseError("no COMPONENTS section")
    # port nets keep the name of their port in this reader
    renamed = []
    port_nets = {}
    for instance, pin, net in connections:
        if instance is None:
            port_nets[net] = pin
    for instance, pin, net in connections:
        if instance is not None:
            renamed.append((instance, pin, port_nets.get(net, net)))
    return instances, renamed, ports, []


# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------
def clock_tree_cells(instances, connections, ports, aliases, pins, roots):
    """Return (tree instances, sink count, root nets)."""
    loads = defaultdict(list)
    outputs = defaultdict(list)
    for instance, pin, net in connections:
        cell = instances.get(instance)
        direction = pins.get(cell, {}).get(pin)
        if direction == "OUTPUT":
            outputs[instance].append(net)
        else:
            loads[net].append((instance, pin, cell, direction))
    forward = defaultdict(list)
    for source, target in aliases:
        forward[source].append(target)

    root_nets = [name for name, direction in ports.items()
                 if direction == "input" and (name in roots if roots else CLOCK_PORT.search(name))]
    if not roots:
        for instance, pin, net in connections:
            cell = instances.get(instance)
            if cell not in pins and not CELL.match(cell or "") and CLOCK_PORT.search(pin):
                if pins.get(cell, {}).get(pin, "OUTPUT") == "OUTPUT":
                    root_nets.append(net)

    # Walk forward from the roots, then keep the cells that reach a sink.
    parents = defaultdict(set)
    reaches = set()
    sinks = 0
    seen = set(root_nets)
    queue = deque(root_nets)
    while queue:
        net = queue.popleft()
        for target in forward.get(net, []):
            if target not in seen:
                seen.add(target)
                queue.append(target)
        for instance, pin, cell, direction in loads.get(net, []):
            match = CELL.match(cell or "")
            base = match.group(1) if match else ""
            if not match:
                if SINK_PIN.match(pin) or CLOCK_PORT.search(pin):
                    sinks += 1
                    reaches.add(("net", net))
                continue
            if STORAGE.match(base):
                if pin == "CLK":
                    sinks += 1
                    reaches.add(("net", net))
                continue
            if CLOCK_GATE.match(base) and pin != "CLK":
                continue
            for output in outputs.get(instance, []):
                parents[("net", output)].add(("cell", instance))
                parents[("cell", instance)].add(("net", net))
                if output not in seen:
                    seen.add(output)
                    queue.append(output)
    for source, targets in forward.items():
        for target in targets:
            parents[("net", target)].add(("net", source))

    tree = set()
    stack = list(reaches)
    visited = set(stack)
    while stack:
        node = stack.pop()
        if node[0] == "cell":
            tree.add(node[1])
        for parent in parents.get(node, ()):
            if parent not in visited:
                visited.add(parent)
                stack.append(parent)
    return tree, sinks, root_nets


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="SLVT share and SLVT use in flops and clock trees")
    parser.add_argument("design")
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT_PCT)
    parser.add_argument("--clock", action="append", default=[], help="clock port (default: by name)")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a macro or block")
    args = parser.parse_args()

    lefs = sorted(LEF_DIR.glob("asap7sc7p5t_28_*_1x_*.lef")) + sorted(LEF_DIR.glob("fakeram*.lef"))
    lefs += [Path(path) for path in args.lef]
    if not lefs:
        print(f"FAIL  no cell LEF under {LEF_DIR}")
        return 1
    pins = read_lef_pins(lefs)

    try:
        if args.design.endswith(".def"):
            instances, connections, ports, aliases = read_def(args.design)
        elif args.design.endswith((".v", ".sv")):
            instances, connections, ports, aliases = read_verilog(args.design)
        else:
            print(f"FAIL  {args.design}: neither a netlist (.v) nor a DEF (.def)")
            return 1
    except (OSError, ParseError, IndexError, ValueError) as error:
        print(f"FAIL  {args.design} not read: {error}")
        return 1

    # ------------------------------------------------------------------------------
    # Counts by Vt
    # ------------------------------------------------------------------------------
    counts = defaultdict(int)
    physical = 0
    others = defaultdict(int)
    storage_slvt = []
    for name, cell in instances.items():
        if PHYSICAL.match(cell):
            physical += 1
            continue
        match = CELL.match(cell)
        if not match:
            others[cell] += 1
            continue
        vt = VT_NAMES[match.group(2)]
        counts[vt] += 1
        if vt == "SLVT" and STORAGE.match(match.group(1)):
            storage_slvt.append(name)
    total = sum(counts.values())
    if total == 0:
        print(f"FAIL  {args.design}: no ASAP7 standard cell found")
        return 1
    unknown = [cell for cell in set(instances.values()) if CELL.match(cell) and cell not in pins]
    if unknown:
        print(f"FAIL  cells missing from the LEFs: {' '.join(sorted(unknown)[:10])}")
        return 1

    tree, sinks, root_nets = clock_tree_cells(instances, connections, ports, aliases, pins, args.clock)
    tree_slvt = sorted(name for name in tree if CELL.match(instances[name]).group(2) == "SL")
    tree_vt = defaultdict(int)
    for name in tree:
        tree_vt[VT_NAMES[CELL.match(instances[name]).group(2)]] += 1

    share = 100.0 * counts["SLVT"] / total
    faults = []
    print(f"design       {args.design}")
    print(f"cells        {total} with a function ({physical} fill, tap and decap cells left out)")
    for vt in ("RVT", "LVT", "SLVT"):
        print(f"  {vt:<5}      {counts[vt]:>7}  {100.0 * counts[vt] / total:6.2f} %")
    if others:
        print("not counted  " + ", ".join(f"{cell} {count}" for cell, count in sorted(others.items())))
    print(f"clock trees  {len(tree)} cells ({', '.join(f'{vt} {tree_vt[vt]}' for vt in sorted(tree_vt))}), "
          f"{sinks} clock pins, {len(root_nets)} roots")
    tree_rvt = sorted(name for name in tree if CELL.match(instances[name]).group(2) == "R")
    if tree_rvt:
        print("  RVT in clock trees: " + ", ".join(f"{name} ({instances[name]})" for name in tree_rvt[:3])
              + (f" and {len(tree_rvt) - 3} more" if len(tree_rvt) > 3 else ""))
    print(f"FIGURE slvt_share_pct {share:.2f}")
    print(f"FIGURE slvt_flops {len(storage_slvt)}")
    print(f"FIGURE slvt_clock_tree_cells {len(tree_slvt)}")

    if share > args.limit:
        faults.append(f"SLVT share {share:.2f} % over {args.limit:.0f} %")
    if storage_slvt:
        faults.append(f"{len(storage_slvt)} flops or latches on SLVT, e.g. {storage_slvt[0]}")
    if not root_nets or sinks == 0:
        faults.append("no clock tree traced: no clock port or no register clock pin reached")
    if tree_slvt:
        faults.append(f"{len(tree_slvt)} clock-tree cells on SLVT, e.g. {tree_slvt[0]} ({instances[tree_slvt[0]]})")
    for fault in faults:
        print(f"  {fault}")
    print("FAIL  SLVT share and use" if faults else "PASS  SLVT share and use")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
