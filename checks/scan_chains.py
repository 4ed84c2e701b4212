#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# scan_chains.py  Scan chains traced in a netlist, shift bench set-up
# ------------------------------------------------------------------------------
"""Trace the scan chains of a gate netlist and judge a shift simulation.

Usage:
  scan_chains.py trace --top NAME --design FILE --chains FILE --harness FILE
                       [--expect FILE] [--only FIRST:LAST] NETLIST...
  scan_chains.py judge --chains FILE [--status N] LOG

trace follows every scan_in bit of the top through buffers and inverters,
from scan input to scan output of each scan flop, through lockup latches and
through the chains of hardened blocks, to a scan_out bit. Every scan flop must
lie on exactly one chain. It writes the chain list and the bench's harness.
The harness holds the clock inputs of the design description low and hands
every other input to the bench, which drives it at random in every shift
cycle, so that a functional input that reaches a chain while scan_en is 1
spoils the shifted bits.
--only FIRST:LAST
traces a part of the top's chains, for a top whose own chains are not yet
stitched. --expect takes a list of chain lengths (lines "CHAIN LENGTH", or the stitch
step's "Scan chain CHAIN: LENGTH flops" messages) that the traced chains must
match.

judge reads the simulation log and compares the lengths measured there with
the chain list, and checks that the functional inputs were driven.
"""

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from cell_models import MODEL_DIR, MODEL_GLOB, read_models  # noqa: E402

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:;,.=#]|\S")
CONSTANT = re.compile(r"\d*'")
CELL_NAME = re.compile(r"^([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL)$")
REPEATER = re.compile(r"^(BUF|HB|INV)")
LATCH = re.compile(r"^(DHL|DLL)")
SCAN_IN = re.compile(r"^scan_in\[(\d+)\]$")
SCAN_OUT = re.compile(r"^scan_out\[(\d+)\]$")


class NetlistError(Exception):
    pass


# ------------------------------------------------------------------------------
# Cell pins
# ------------------------------------------------------------------------------
def cell_pins():
    """Return {base cell name: {pin: 'input' | 'output'}} from the kit's models."""
    sources = sorted(MODEL_DIR.glob(MODEL_GLOB))
    if not sources:
        raise NetlistError(f"no cell models under {MODEL_DIR}")
    modules, _ = read_models(sources)
    pins = {}
    for base, text in modules.items():
        directions = {}
        for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", text, re.M):
            for name in names.split(","):
                directions[name.strip()] = direction
        pins[base] = directions
    return pins


# ------------------------------------------------------------------------------
# Netlist reader
# ------------------------------------------------------------------------------
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []                # (bit name, direction) in declaration order
        self.port_ranges = {}          # port name -> (msb, lsb) or None
        self.directions = {}           # port name -> direction
        self.ranges = {}               # bus name -> (msb, lsb), ports and wires
        self.instances = []            # (type, name, {pin: [bit, ...]})
        self.aliases = []              # (bit, bit) from assign statements


def bits_of(name, declared):
    if name not in declared or declared[name] is None:
        return [name]
    msb, lsb = declared[name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def clean(token):
    return token[1:] if token.startswith("\\") else token


class Parser:
    def __init__(self, text, path):
        self.tokens = TOKEN.findall(re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S))
        self.position = 0
        self.path = path

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError(f"{self.path}: unexpected end of file")
        if expected is not None and token != expected:
            raise NetlistError(f"{self.path}: expected '{expected}', found '{token}' "
                               f"near '{' '.join(self.tokens[max(0, self.position - 6):self.position + 2])}'")
        self.position += 1
        return token

    def skip_statement(self):
        while self.take() != ";":
            pass

    def range_(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        """Return the bits of a connection, most significant first."""
        token = self.peek()
        if token == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if token == ")":
            return []
        token = self.take()
        if CONSTANT.match(token):
            value = token.split("'")[1][1:].replace("_", "")
            width = int(token.split("'")[0] or len(value))
            return [f"'{value[-1] if value else 0}"] * width
        name = clean(token)
        if self.peek() == "[" and not token.startswith("\\"):
            self.take()
            first = int(self.take())
            if self.peek() == ":":
                self.take()
                last = int(self.take())
                self.take("]")
                step = -1 if first >= last else 1
                return [f"{name}[{index}]" for index in range(first, last + step, step)]
            self.take("]")
            return [f"{name}[{first}]"]
        return bits_of(name, module.ranges)

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() != "module":
                continue
            module = Module(clean(self.take()))
            while self.take() != ";":
                pass
            self.body(module)
            found[module.name] = module
        return found

    def body(self, module):
        while True:
            token = self.take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                bus = self.range_() if self.peek() == "[" else None
                names = []
                while True:
                    names.append(clean(self.take()))
                    if self.take() == ";":
                        break
                for name in names:
                    if bus is not None:
                        module.ranges[name] = bus
                    if token in ("input", "output", "inout"):
                        module.port_ranges[name] = bus
                        module.directions[name] = token
                        for bit in bits_of(name, module.ranges):
                            module.ports.append((bit, token))
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}: assign of {len(right)} bits to {len(left)} in {module.name}")
                module.aliases.extend(zip(left, right))
            elif token in ("reg", "parameter", "localparam", "specify", "initial", "always"):
                raise NetlistError(f"{self.path}: '{token}' in {module.name} is not a gate netlist")
            else:
                self.instance(module, clean(token))

    def instance(self, module, cell):
        if self.peek() == "#":
            raise NetlistError(f"{self.path}: parameters on an instance of {cell} in {module.name}")
        name = clean(self.take())
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = clean(self.take())
            self.take("(")
            pins[pin] = self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))


def read_netlists(paths):
    modules = {}
    for path in paths:
        text = Path(path).read_text()
        modules.update(Parser(text, path).modules())
    return modules


# ------------------------------------------------------------------------------
# Chain trace
# ------------------------------------------------------------------------------
class Chain:
    def __init__(self, index):
        self.index = index
        self.length = 0
        self.latches = 0
        self.inverts = 0
        self.out = None
        self.flops = []


class Tracer:
    def __init__(self, modules, pins, selected=None):
        self.modules = modules
        self.pins = pins
        self.summaries = {}
        self.selected = selected
        self.top = None
        self.opaque = set()
        self.loose = 0

    def summary(self, name):
        if name not in self.summaries:
            self.summaries[name] = self.trace(self.modules[name])
        return self.summaries[name]

    def kind(self, cell):
        match = CELL_NAME.match(cell)
        if match:
            base = match.group(1)
            if base not in self.pins:
                return "physical", {}
            return base, self.pins[base]
        if cell in self.modules:
            module = self.modules[cell]
            return "block", {bit: direction for bit, direction in module.ports}
        return "unknown", {}

    def trace(self, module):
        # Union of assigned nets
        parent = {}

        def find(bit):
            parent.setdefault(bit, bit)
            while parent[bit] != bit:
                parent[bit] = parent[parent[bit]]
                bit = parent[bit]
            return bit

        for left, right in module.aliases:
            parent[find(left)] = find(right)

        loads = {}
        drivers = {}
        cells = {}
        scan_flops = []
        for cell, name, connections in module.instances:
            base, directions = self.kind(cell)
            # Macros without a netlist (the RAMs) are opaque, and a chain
            # that ran into one would end there.
            if base == "unknown":
                self.opaque.add(cell)
                continue
            if base == "physical":
                continue
            block = base == "block"
            if block:
                # Bus pins of a block are given whole, most significant bit first
                sub = self.modules[cell]
                expanded = {}
                for pin, bits in connections.items():
                    pin_bits = bits_of(pin, sub.ranges) if pin in sub.port_ranges else [pin]
                    if len(pin_bits) != len(bits):
                        raise NetlistError(f"{module.name}: {len(bits)} bits on pin {pin} of {name}")
                    expanded.update(zip(pin_bits, bits))
                connections = expanded
            else:
                connections = {pin: bits[0] for pin, bits in connections.items() if bits}
            cells[name] = (cell, base, connections)
            for pin, bit in connections.items():
                if bit.startswith("'"):
                    continue
                direction = directions.get(pin)
                if direction is None:
                    raise NetlistError(f"{module.name}: {cell} has no pin {pin} (instance {name})")
                net = find(bit)
                if direction == "output":
                    drivers[net] = (name, pin)
                else:
                    loads.setdefault(net, []).append((name, pin))
            if not block and "SI" in directions:
                scan_flops.append(name)

        outputs = {}
        for bit, direction in module.ports:
            if direction == "output":
                outputs.setdefault(find(bit), []).append(bit)

        summary = self.block_chains(module, cells)

        def successors(net):
            """Chain elements reached from a net through repeaters, with their parity."""
            found = []
            seen = set()
            stack = [(net, 0)]
            while stack:
                current, parity = stack.pop()
                if current in seen:
                    continue
                seen.add(current)
                for bit in outputs.get(current, []):
                    if SCAN_OUT.match(bit):
                        found.append(("port", bit, None, parity))
                for name, pin in loads.get(current, []):
                    cell, base, connections = cells[name]
                    if base == "block":
                        if pin in summary.get(cell, {}):
                            found.append(("block", name, pin, parity))
                    elif pin == "SI":
                        found.append(("flop", name, pin, parity))
                    elif LATCH.match(base) and pin == "D":
                        found.append(("latch", name, pin, parity))
                    elif REPEATER.match(base) and pin == "A":
                        output = connections.get("Y")
                        if output and not output.startswith("'"):
                            stack.append((find(output), parity ^ base.startswith("INV")))
            chained = [item for item in found if item[0] != "latch"]
            return chained or found

        chains = []
        on_chain = {}
        for bit, direction in module.ports:
            match = SCAN_IN.match(bit)
            if direction != "input" or not match:
                continue
            if module is self.top and self.selected and int(match.group(1)) not in self.selected:
                continue
            chain = Chain(int(match.group(1)))
            net = find(bit)
            while True:
                after = successors(net)
                last = chain.flops[-1] if chain.flops else bit
                if not after:
                    raise NetlistError(f"{module.name}: chain from {bit} ends after {last} "
                                       f"({chain.length} flops) without reaching a scan_out")
                if len(after) > 1:
                    names = ", ".join(item[1] for item in after[:4])
                    raise NetlistError(f"{module.name}: chain from {bit} forks after {last} into {names}")
                kind, name, pin, parity = after[0]
                chain.inverts ^= parity
                if kind == "port":
                    chain.out = name
                    break
                element = f"{name}/{pin}" if kind == "block" else name
                if element in on_chain:
                    raise NetlistError(f"{module.name}: {element} lies on the chains from "
                                       f"{on_chain[element]} and {bit}")
                on_chain[element] = bit
                cell, base, connections = cells[name]
                if kind == "flop":
                    chain.length += 1
                    chain.flops.append(name)
                    output = "QN" if "QN" in connections else "Q"
                    chain.inverts ^= output == "QN"
                elif kind == "latch":
                    chain.latches += 1
                    chain.flops.append(name)
                    output = "Q"
                else:
                    inner = summary[cell][pin]
                    chain.length += inner["length"]
                    chain.latches += inner["latches"]
                    chain.inverts ^= inner["inverts"]
                    chain.flops.append(f"{name}/{pin}")
                    output = inner["out"]
                net = connections.get(output)
                if net is None or net.startswith("'"):
                    raise NetlistError(f"{module.name}: output {output} of {name} on the chain "
                                       f"from {bit} is not connected")
                net = find(net)
            chains.append(chain)

        loose = [name for name in scan_flops if name not in on_chain]
        if loose and module is self.top and self.selected:
            self.loose = len(loose)
        elif loose:
            raise NetlistError(f"{module.name}: {len(loose)} scan flops lie on no chain, "
                               f"such as {', '.join(loose[:3])}")
        return chains

    def block_chains(self, module, cells):
        """Chains of each block type used in the module, keyed by scan_in pin."""
        result = {}
        for cell, base, _ in cells.values():
            if base != "block" or cell in result:
                continue
            result[cell] = {}
            for chain in self.summary(cell):
                result[cell][f"scan_in[{chain.index}]"] = {
                    "length": chain.length, "latches": chain.latches,
                    "inverts": chain.inverts, "out": chain.out}
        return result


# ------------------------------------------------------------------------------
# Expected lengths
# ------------------------------------------------------------------------------
def read_expected(path):
    expected = {}
    for line in Path(path).read_text().splitlines():
        match = (re.search(r"Scan chain (\d+): (\d+) flops", line)
                 or re.match(r"^\s*(\d+)\s+(\d+)\s*$", line))
        if match:
            expected[int(match.group(1))] = int(match.group(2))
        elif line.strip() and not line.lstrip().startswith("#") and "Scan chain" in line:
            raise NetlistError(f"{path}: line not understood: {line.strip()}")
    if not expected:
        raise NetlistError(f"{path}: no chain length found")
    return expected


# ------------------------------------------------------------------------------
# Harness for the shift bench
# ------------------------------------------------------------------------------
SCAN_PORTS = ("scan_clk", "test_mode", "scan_en", "scan_in")


def read_clocks(path):
    """Return the clock ports of a design description."""
    try:
        description = json.loads(Path(path).read_text())
        clocks = [entry["port"] for entry in description["clocks"]]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise NetlistError(f"{path}: no clock list ({error})")
    if not clocks:
        raise NetlistError(f"{path}: no clock list")
    return clocks


def functional_inputs(module, clocks):
    """Split the inputs other than the scan controls into (random, held) port lists."""
    missing = [clock for clock in clocks if module.directions.get(clock) != "input"]
    if missing:
        raise NetlistError(f"{module.name} has no input port {', '.join(missing)} of the design's clocks")
    random_ports = []
    held = []
    for name in module.port_ranges:
        if module.directions[name] != "input" or name in SCAN_PORTS:
            continue
        (held if name in clocks else random_ports).append(name)
    return random_ports, held


def write_harness(path, module, chains, random_ports, held):
    """A package of the chains and a wrapper around the netlist. Clock inputs
    are held low, and every other input takes a bit of the bench's
    functional bus, which changes at random in every shift cycle."""
    scan_bits = len(bits_of("scan_in", module.ranges))
    out_bits = len(bits_of("scan_out", module.ranges))
    outs = [int(SCAN_OUT.match(chain.out).group(1)) for chain in chains]
    widths = {name: len(bits_of(name, module.ranges)) for name in random_ports}
    random_bits = sum(widths.values())

    def array(values):
        return "'{" + ", ".join(str(int(value)) for value in values) + "}"

    lines = [
        "// Generated by checks/scan_chains.py; not for the repository.",
        "package scan_chains_pkg;",
        f"  localparam int CHAINS          = {len(chains)};",
        f"  localparam int SCAN_IN_BITS    = {scan_bits};",
        f"  localparam int SCAN_OUT_BITS   = {out_bits};",
        f"  localparam int RANDOM_BITS     = {random_bits};",
        f"  localparam int FUNCTIONAL_BITS = {max(random_bits, 1)};",
        f"  localparam int LONGEST         = {max(chain.length for chain in chains)};",
        f"  localparam int CHAIN_IN  [CHAINS] = {array(chain.index for chain in chains)};",
        f"  localparam int CHAIN_OUT [CHAINS] = {array(outs)};",
        f"  localparam int LENGTH    [CHAINS] = {array(chain.length for chain in chains)};",
        f"  localparam bit INVERTS   [CHAINS] = {array(chain.inverts for chain in chains)};",
        "endpackage",
        "",
        "module scan_dut (",
        "  input  logic                     scan_clk,",
        "  input  logic                     test_mode,",
        "  input  logic                     scan_en,",
        f"  input  logic [{scan_bits - 1}:0] scan_in,",
        f"  input  logic [{max(random_bits, 1) - 1}:0] functional,",
        f"  output logic [{out_bits - 1}:0] scan_out",
        ");",
        f"  {module.name} dut (",
        "    .scan_clk  (scan_clk),",
        "    .test_mode (test_mode),",
        "    .scan_en   (scan_en),",
        "    .scan_in   (scan_in),",
        "    .scan_out  (scan_out),",
    ]
    for name in held:
        lines.append(f"    .{name} ('0),")
    low = 0
    for name in random_ports:
        high = low + widths[name] - 1
        lines.append(f"    .{name} (functional[{high}:{low}]),")
        low = high + 1
    lines[-1] = lines[-1].rstrip(",")
    lines += ["  );", "endmodule"]
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")
    return random_bits


def trace_command(args):
    modules = read_netlists(args.netlists)
    if args.top not in modules:
        raise NetlistError(f"module {args.top} not found in {' '.join(args.netlists)}")
    top = modules[args.top]
    for name in ("scan_clk", "test_mode", "scan_en", "scan_in", "scan_out"):
        if name not in top.directions:
            raise NetlistError(f"{args.top} has no port {name}")

    selected = None
    if args.only:
        first, last = (int(value) for value in args.only.split(":"))
        selected = set(range(first, last + 1))
    random_ports, held = functional_inputs(top, read_clocks(args.design))
    tracer = Tracer(modules, cell_pins(), selected)
    tracer.top = top
    chains = sorted(tracer.trace(top), key=lambda chain: chain.index)
    if not chains:
        raise NetlistError(f"{args.top}: no chain from a scan_in bit")
    problems = []
    for chain in chains:
        if chain.out != f"scan_out[{chain.index}]":
            problems.append(f"chain from scan_in[{chain.index}] ends on {chain.out}")
        if chain.length == 0:
            problems.append(f"chain from scan_in[{chain.index}] holds no flop")
    if args.expect:
        expected = read_expected(args.expect)
        if selected:
            expected = {index: length for index, length in expected.items() if index in selected}
        traced = {chain.index: chain.length for chain in chains}
        for index in sorted(set(expected) | set(traced)):
            if expected.get(index) != traced.get(index):
                problems.append(f"chain {index}: {traced.get(index, 'none')} flops traced, "
                                f"{expected.get(index, 'none')} expected from {args.expect}")

    listing = [{"chain": chain.index, "scan_in": f"scan_in[{chain.index}]", "scan_out": chain.out,
                "length": chain.length, "latches": chain.latches, "inverts": chain.inverts,
                "first": chain.flops[0] if chain.flops else None,
                "last": chain.flops[-1] if chain.flops else None} for chain in chains]
    args.chains.parent.mkdir(parents=True, exist_ok=True)
    random_bits = write_harness(args.harness, top, chains, random_ports, held)
    inputs = {"random_ports": random_ports, "random_bits": random_bits, "held": held}
    args.chains.write_text(json.dumps({"top": args.top, "chains": listing, "inputs": inputs}, indent=1) + "\n")

    for chain in chains:
        print(f"chain {chain.index:3d}  scan_in[{chain.index}] -> {chain.out:14s} {chain.length:6d} flops"
              f"  {chain.latches} latches  {'inverting' if chain.inverts else 'true'}")
    print(f"inputs: {random_bits} bits of {len(random_ports)} ports random in every shift cycle, "
          f"held low: {' '.join(held) or 'none'}")
    for problem in problems:
        print(f"FAIL  scan trace: {problem}")
    if problems:
        return 1
    if tracer.opaque:
        print(f"NOTE  scan trace: no netlist for {', '.join(sorted(tracer.opaque))}, taken as opaque")
    if selected:
        print(f"NOTE  scan trace: only chains {args.only} of {args.top} traced; "
              f"{tracer.loose} of its scan flops lie on none of them")
    print(f"PASS  scan trace: {len(chains)} chains, {sum(c.length for c in chains)} flops in {args.top}")
    return 0


# ------------------------------------------------------------------------------
# Simulation log judge
# ------------------------------------------------------------------------------
INPUTS = re.compile(r"^SHIFT INPUTS\s+random\s+(\d+)\s+bits\s+changes\s+(\d+)\s+cycles\s+(\d+)\s*$")
RESULT = re.compile(r"^CHAIN\s+(\d+)\s+in\s+(\d+)\s+out\s+(\d+)\s+expected\s+(\d+)\s+measured\s+(-?\d+)"
                    r"\s+errors\s+(\d+)\s+unknown\s+(\d+)\s*$")
BENCH_LINE = re.compile(r"^(CHAIN|SHIFT|MISMATCH)\b")


def judge_command(args):
    listed = json.loads(args.chains.read_text())
    listing = listed["chains"]
    if args.status == 124:
        print("FAIL  scan shift: simulation timed out")
        return 1
    if not args.log.is_file():
        print(f"FAIL  scan shift: log {args.log} not found")
        return 1
    results = {}
    done = None
    inputs = None
    for line in args.log.read_text(errors="replace").splitlines():
        if not BENCH_LINE.match(line):
            continue
        match = RESULT.match(line)
        if match:
            values = [int(value) for value in match.groups()]
            results[values[0]] = values
        elif line.startswith("SHIFT DONE"):
            done = line
        elif line.startswith("SHIFT INPUTS"):
            inputs = INPUTS.match(line)
            if inputs is None:
                print(f"FAIL  scan shift: bench line not understood: {line}")
                return 1
        elif not line.startswith("MISMATCH") and not line.startswith("SHIFT"):
            print(f"FAIL  scan shift: bench line not understood: {line}")
            return 1
    problems = []
    if done is None:
        problems.append("no SHIFT DONE line, so the bench did not finish")
    if args.status not in (None, 0):
        problems.append(f"simulator exit status {args.status}")

    # Fresh random values on the functional inputs change about half their
    # bits every cycle; a quarter is the floor.
    random_bits = listed.get("inputs", {}).get("random_bits")
    if random_bits is None:
        problems.append("the chain list names no functional inputs")
    elif inputs is None:
        problems.append("no SHIFT INPUTS line, so the functional inputs were not driven")
    else:
        bits, changes, cycles = (int(value) for value in inputs.groups())
        if bits != random_bits:
            problems.append(f"bench drove {bits} functional input bits, the harness has {random_bits}")
        elif changes < bits * (cycles - 1) // 4:
            problems.append(f"functional inputs changed {changes} times in {cycles} cycles over {bits} bits")
    for entry in listing:
        index = entry["chain"]
        if index not in results:
            problems.append(f"chain {index} has no result")
            continue
        _, chain_in, chain_out, expected, measured, errors, unknown = results[index]
        if expected != entry["length"]:
            problems.append(f"chain {index}: bench expected {expected}, list holds {entry['length']}")
        if measured != entry["length"]:
            problems.append(f"chain {index}: pattern came back after {measured} clocks, not {entry['length']}")
        if errors or unknown:
            problems.append(f"chain {index}: {errors} wrong and {unknown} unknown bits at scan_out[{chain_out}]")
    lengths = [entry["length"] for entry in listing]
    print(f"FIGURE scan_chains {len(listing)}")
    print(f"FIGURE scan_chain_longest {max(lengths)}")
    print(f"FIGURE scan_chain_lengths {','.join(str(length) for length in lengths)}")
    if inputs is not None:
        print(f"FIGURE scan_random_input_bits {inputs.group(1)}")
    for problem in problems:
        print(f"FAIL  scan shift: {problem}")
    if problems:
        return 1
    print(f"PASS  scan shift: {len(listing)} chains, every pattern back after exactly its chain's length, "
          f"with {random_bits} functional input bits random in every cycle")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Scan chain trace and shift judge")
    commands = parser.add_subparsers(dest="command", required=True)
    trace = commands.add_parser("trace")
    trace.add_argument("--top", required=True)
    trace.add_argument("--chains", required=True, type=Path)
    trace.add_argument("--harness", required=True, type=Path)
    trace.add_argument("--design", required=True, help="design description, whose clock inputs are held low")
    trace.add_argument("--expect")
    trace.add_argument("--only", help="FIRST:LAST, the top's chains to trace")
    trace.add_argument("netlists", nargs="+")
    judge = commands.add_parser("judge")
    judge.add_argument("--chains", required=True, type=Path)
    judge.add_argument("--status", type=int)
    judge.add_argument("log", type=Path)
    args = parser.parse_args()
    try:
        if args.command == "trace":
            for path in args.netlists:
                if not Path(path).is_file():
                    raise NetlistError(f"netlist {path} not found")
            if not Path(args.design).is_file():
                raise NetlistError(f"design description {args.design} not found")
            if args.expect and not Path(args.expect).is_file():
                raise NetlistError(f"chain list {args.expect} not found")
            return trace_command(args)
        if not args.chains.is_file():
            raise NetlistError(f"chain list {args.chains} not found")
        return judge_command(args)
    except NetlistError as error:
        print(f"FAIL  scan {args.command}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
