#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# compare_netlists.py  Functional patch from a resynthesised netlist
# ------------------------------------------------------------------------------
"""Finds what an ECO must add to a routed netlist.

Registers are matched by their RTL names, which synthesis writes beside each
netlist in a register table. A register is new when the routed netlist lacks
it, and changed when its fan-in cone in the new netlist reaches a new
register. Every other register, and every port and macro input, must keep a
cone that reaches no new register; the script stops otherwise, because such a
change would need the old cone compared gate by gate.

The patch is the union of the cones of the new and changed registers, copied
from the new netlist. Its leaves are the outputs of unchanged registers, which
the routed database holds under the same register names.
"""

import argparse
import gzip
import json
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC_DFF)")
TIE = re.compile(r"^TIE(HI|LO)")


def fail(message):
    print(f"compare_netlists: {message}", file=sys.stderr)
    sys.exit(1)


# ------------------------------------------------------------------------------
# Library pins
# ------------------------------------------------------------------------------
def read_lef_directions(paths):
    directions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        macro = pin = None
        with opener(path, "rt") as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return directions


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
TOKEN = re.compile(r"\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-Fxz]+|[(),.;\[\]:{}=]")


def identifier(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text


class Netlist:
    def __init__(self, path):
        self.instances = {}      # name -> (master, {pin: net})
        self.ports = {}          # name -> direction
        self.aliases = {}
        self.vectors = {}
        self.read(path)

    def read(self, path):
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S)
            text = re.sub(r"//[^\n]*", " ", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in re.split(r";\s*\n", body):
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split()[0]
            if keyword in ("input", "output", "inout"):
                self.declare_ports(keyword, statement)
            elif keyword in ("wire", "reg"):
                self.declare_vector(statement)
            elif keyword == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                self.aliases[self.net(left)] = self.net(right)
            else:
                self.instance(statement)

    def declare_vector(self, statement):
        match = re.match(r"\w+\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
        if match.group(1):
            high, low = int(match.group(2)), int(match.group(3))
            for name in match.group(4).split(","):
                self.vectors[identifier(name)] = (high, low)
        return match

    def declare_ports(self, direction, statement):
        match = self.declare_vector(statement)
        names = [identifier(name) for name in match.group(4).split(",")]
        for name in names:
            if match.group(1):
                high, low = int(match.group(2)), int(match.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction

    @staticmethod
    def net(text):
        text = text.strip()
        if re.fullmatch(r"\d+'[bh][01]", text):
            return "1'b" + str(int(text[-1]))
        return identifier(text)

    def instance(self, statement):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            fail(f"unparsed statement: {statement[:120]}")
        master, name, pins = match.group(1), identifier(match.group(2)), match.group(3)
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", pins):
            net = net.strip()
            if not net:
                continue
            if net.startswith("{"):
                bits = [element for element in re.findall(r"\\\S+\s|[^,{}\s]+", net)]
                for index, bit in enumerate(reversed(bits)):
                    connections[f"{pin}[{index}]"] = self.net(bit)
            elif identifier(net) in self.vectors:
                high, low = self.vectors[identifier(net)]
                for bit in range(min(high, low), max(high, low) + 1):
                    connections[f"{pin}[{bit - min(high, low)}]"] = f"{identifier(net)}[{bit}]"
            else:
                connections[pin] = self.net(net)
        self.instances[name] = (master, connections)


def read_register_table(path):
    table = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) >= 4 and fields[1] == "kept":
                table[fields[0]] = (fields[2], fields[3])
    return table


# ------------------------------------------------------------------------------
# Cones
# ------------------------------------------------------------------------------
class Graph:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in netlist.instances.items():
            if master not in directions:
                fail(f"no LEF for {master} ({name})")
            for pin, net in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    fail(f"{master} has no pin {pin}")
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.macros = {name for name, (master, _) in netlist.instances.items()
                       if master not in directions or master.startswith(("fakeram", "tiadc_lane"))}

    def is_boundary(self, name):
        master = self.netlist.instances[name][0]
        return bool(SEQUENTIAL.match(master)) or name in self.macros

    def cone(self, nets):
        """Combinational gates behind nets, and the boundary pins they read."""
        gates, leaves, stack = set(), set(), list(nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or net.startswith("1'b"):
                continue
            seen.add(net)
            net = self.netlist.aliases.get(net, net)
            if net in self.driver:
                name, pin = self.driver[net]
                if self.is_boundary(name):
                    leaves.add((name, pin, net))
                    continue
                if name not in gates:
                    gates.add(name)
                    master, pins = self.netlist.instances[name]
                    stack.extend(n for p, n in pins.items() if n not in (net,) and p != pin)
            elif net in self.netlist.ports:
                leaves.add(("port", net, net))
            else:
                fail(f"net {net} has no driver")
        return gates, leaves


def data_pins(master, directions):
    """Inputs of a register that carry data: all but the clock."""
    return [pin for pin, direction in directions[master].items()
            if direction == "input" and pin not in ("CLK", "CLKN")]


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--routed", required=True, help="routed netlist")
    parser.add_argument("--routed-registers", required=True, help="register table of the routed netlist's synthesis")
    parser.add_argument("--new", required=True, help="resynthesised netlist")
    parser.add_argument("--new-registers", required=True, help="its register table")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tcl", required=True, help="patch for the layout stage")
    parser.add_argument("--summary", required=True, help="figures of the patch, JSON")
    args = parser.parse_args()

    directions = read_lef_directions(args.lef)
    routed = Netlist(args.routed)
    new = Netlist(args.new)
    old_registers = read_register_table(args.routed_registers)
    new_registers = read_register_table(args.new_registers)
    graph = Graph(new, directions)

    for source, (instance, _) in old_registers.items():
        if source not in new_registers:
            fail(f"register {source} is gone from the new netlist")
        if instance not in routed.instances:
            fail(f"register {source} ({instance}) is not in the routed netlist")
    for source, (instance, _) in new_registers.items():
        if instance not in new.instances:
            fail(f"register {source} ({instance}) is not in the new netlist")

    added = sorted(source for source in new_registers if source not in old_registers)
    if not added:
        fail("the new netlist adds no register")
    added_instances = {new_registers[source][0] for source in added}

    # Registers whose cone reaches a new register
    changed, gates = [], set()
    cones = {}
    for source, (instance, _) in sorted(new_registers.items()):
        master, pins = new.instances[instance]
        inputs = [pins[pin] for pin in data_pins(master, directions) if pin in pins]
        cone_gates, leaves = graph.cone(inputs)
        reaches_new = any(leaf[0] in added_instances for leaf in leaves)
        if source in added or reaches_new:
            cones[source] = (cone_gates, leaves)
            gates |= cone_gates
            if source not in added:
                changed.append(source)

    # Ports and macros must not see the new registers
    for name, (master, pins) in new.instances.items():
        if name in graph.macros:
            for pin, net in pins.items():
                if directions.get(master, {}).get(pin) == "input":
                    _, leaves = graph.cone([net])
                    if any(leaf[0] in added_instances for leaf in leaves):
                        fail(f"macro pin {name}/{pin} reaches a new register")
    for port, direction in new.ports.items():
        if direction == "output":
            _, leaves = graph.cone([port])
            if any(leaf[0] in added_instances for leaf in leaves):
                fail(f"output {port} reaches a new register")

    # Clock of every new register: one net, which some changed register shares
    clock_nets = {new.instances[new_registers[source][0]][1].get("CLK") for source in added}
    changed_clocks = {new.instances[new_registers[source][0]][1].get("CLK") for source in changed}
    if len(clock_nets) != 1 or not clock_nets <= changed_clocks:
        fail(f"new registers on clocks {sorted(map(str, clock_nets))}, changed ones on "
             f"{sorted(map(str, changed_clocks))}")
    clock_reference = next(source for source in changed
                           if new.instances[new_registers[source][0]][1].get("CLK") in clock_nets)

    # Nets: cone-internal nets get new names; leaves map to routed pins
    patch_nets = {}

    def patch_net(net):
        if net not in patch_nets:
            patch_nets[net] = f"eco_net_{len(patch_nets)}"
        return patch_nets[net]

    instance_by_new = {instance: source for source, (instance, _) in new_registers.items()}
    leaf_pins = {}
    for source, (cone_gates, leaves) in cones.items():
        for name, pin, net in leaves:
            if name == "port":
                fail(f"cone of {source} reads port {net} directly")
            if name in added_instances:
                continue
            if name not in instance_by_new:
                fail(f"cone of {source} reads {name}/{pin}, which is no register")
            routed_instance = old_registers[instance_by_new[name]][0]
            leaf_pins[net] = (routed_instance, pin)

    lines = ["# Generated by flow/eco/compare_netlists.py; do not edit", ""]
    cells = []
    for name in sorted(gates):
        master, pins = new.instances[name]
        cells.append(("eco_" + re.sub(r"\W", "_", name).strip("_"), master, pins))
    registers = []
    for source in added:
        instance = new_registers[source][0]
        master, pins = new.instances[instance]
        registers.append((instance, master, pins))

    def connection(net):
        net = new.aliases.get(net, net)
        if net.startswith("1'b"):
            fail("a patch pin is tied to a constant")
        if net in leaf_pins:
            return "pin {%s %s}" % leaf_pins[net]
        return f"net {patch_net(net)}"

    lines.append("set ::eco_cells {")
    for name, master, pins in cells + registers:
        connections = " ".join("{%s %s}" % (pin, connection(net))
                               for pin, net in sorted(pins.items()) if pin != "CLK")
        lines.append("  {%s %s {%s}}" % ("{" + name + "}", master, connections))
    lines.append("}")
    lines.append("")
    lines.append("set ::eco_registers {")
    for instance, master, _ in registers:
        lines.append("  {%s}" % instance)
    lines.append("}")
    lines.append("")
    lines.append("set ::eco_changed {")
    for source in changed:
        instance = new_registers[source][0]
        master, pins = new.instances[instance]
        for pin in data_pins(master, directions):
            if pin in pins:
                lines.append("  {{%s} %s {%s}}" % (old_registers[source][0], pin, connection(pins[pin])))
    lines.append("}")
    lines.append("")
    lines.append("set ::eco_clock_reference {%s}" % old_registers[clock_reference][0])
    with open(args.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    summary = {
        "registers_added": added,
        "registers_changed": changed,
        "gates_added": len(cells),
        "cells_added": len(cells) + len(registers),
        "patch_nets": len(patch_nets),
        "clock_reference": clock_reference,
    }
    with open(args.summary, "w") as handle:
        json.dump(summary, handle, indent=2)
    print(f"compare_netlists: {len(added)} registers added, {len(changed)} changed, "
          f"{len(cells)} gates in their cones")


if __name__ == "__main__":
    main()
