#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# converter_ports.py  Converter ports abut their lane pins
# ------------------------------------------------------------------------------
"""Show that every converter port of the top meets its lane pin directly.

Usage: converter_ports.py [TOP_DEF] [--lane-lef FILE] [--lane-def FILE]

The top reads each lane as a macro, so its converter ports have neither a
buffer nor parasitics of their own. That is right only where the port's net
joins the port and the lane pin and nothing else, carries no wire, and the two
pin shapes overlap, and where the lane itself buffers the pin. Every fault
prints one line, and the script exits 1 on any fault or on a file that cannot
be read to the end.
"""

import argparse
import re
import sys
from collections import defaultdict

LANE_CELL = "tiadc_lane"
LANE_INSTANCE = "u_lane{}"
LANES = 8
DATA_BITS = 120
INDEX_BITS = 32
TRIM_BITS = 80
CLOCKS = ("clk_hi", "clk_lo")
BUFFER = re.compile(r"^BUF")
BUFFER_INPUT = "A"
BUFFER_OUTPUT = "Y"
SHOWN = 10

TOP_PORT = re.compile(r"^adc(\d+)_(clk_hi|clk_lo|data|index|trim)(\[(\d+)\])?$")
WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
PLACEMENT = ("PLACED", "FIXED", "COVER")


class ParseError(Exception):
    pass


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------
def orient_point(x, y, orient, width=0, height=0):
    """Place a point by a DEF orientation; width and height keep a cell's box at its origin."""
    table = {
        "N": (x, y), "S": (width - x, height - y), "W": (height - y, x), "E": (y, width - x),
        "FN": (width - x, y), "FS": (x, height - y), "FW": (y, x), "FE": (height - y, width - x),
    }
    if orient not in table:
        raise ParseError(f"orientation {orient} not understood")
    return table[orient]


def place_rect(rect, origin, orient, width=0, height=0):
    x1, y1 = orient_point(rect[0], rect[1], orient, width, height)
    x2, y2 = orient_point(rect[2], rect[3], orient, width, height)
    return (min(x1, x2) + origin[0], min(y1, y2) + origin[1],
            max(x1, x2) + origin[0], max(y1, y2) + origin[1])


def overlap(first, second):
    return (min(first[2], second[2]) > max(first[0], second[0])
            and min(first[3], second[3]) > max(first[1], second[1]))


def inside(rect, outer):
    return outer[0] <= rect[0] and outer[1] <= rect[1] and rect[2] <= outer[2] and rect[3] <= outer[3]


def shapes_overlap(first, second):
    """True when two lists of (layer, rect) share area on one layer."""
    return any(layer == other and overlap(rect, box) for layer, rect in first for other, box in second)


def gap(first, second):
    """Shortest distance between two lists of (layer, rect), in database units, any layer."""
    best = None
    for _, rect in first:
        for _, box in second:
            dx = max(box[0] - rect[2], rect[0] - box[2], 0)
            dy = max(box[1] - rect[3], rect[1] - box[3], 0)
            distance = (dx * dx + dy * dy) ** 0.5
            best = distance if best is None else min(best, distance)
    return best


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------
def read_def(path, keep_wiring=None):
    """Return the design name, units, components, pins and nets of a DEF.

    A net's options, its wiring among them, are kept only where keep_wiring
    accepts its connections, since a routed block holds millions of them.
    """
    design = {"name": None, "units": None, "components": {}, "pins": {}, "nets": {}}
    kept = ("COMPONENTS", "PINS", "NETS")
    seen = set()
    section = None
    statement = []
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            words = stripped.replace(";", " ; ").split()
            if section is None:
                if words[0] == "END" and words[1:2] == ["DESIGN"]:
                    ended = True
                    break
                if words[0] == "DESIGN" and len(words) > 1:
                    design["name"] = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) > 3:
                    design["units"] = int(words[3])
                elif len(words) >= 3 and words[-1] == ";" and re.match(r"^\d+$", words[1]) and words[0].isupper():
                    section = words[0]
                    seen.add(section)
                continue
            if words[0] == "END" and words[1:2] == [section]:
                if statement:
                    raise ParseError(f"line {number}: {section} ends inside a statement")
                section = None
                continue
            if section not in kept:
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            tokens, statement = statement[:-1], []
            if len(tokens) < 2 or tokens[0] != "-":
                raise ParseError(f"line {number}: {section} statement not understood: {' '.join(tokens[:8])}")
            if section == "COMPONENTS":
                read_component(design, tokens)
            elif section == "PINS":
                read_pin(design, tokens)
            else:
                read_net(design, tokens, keep_wiring)
    if section is not None:
        raise ParseError(f"{section} has no END {section}: the file is cut short")
    if not ended:
        raise ParseError("no END DESIGN: the file is cut short")
    if design["units"] is None:
        raise ParseError("no UNITS DISTANCE MICRONS")
    missing = [name for name in kept if name not in seen]
    if missing:
        raise ParseError(f"no {' or '.join(missing)} section")
    return design


def clean(name):
    return name.replace("\\", "")


def read_point(tokens, index):
    if tokens[index] != "(" or tokens[index + 3] != ")":
        raise ParseError(f"point expected near '{' '.join(tokens[index:index + 5])}'")
    return (int(tokens[index + 1]), int(tokens[index + 2])), index + 4


def read_component(design, tokens):
    name, master = clean(tokens[1]), tokens[2]
    place = None
    for index, token in enumerate(tokens):
        if token == "+" and tokens[index + 1] in PLACEMENT:
            point, after = read_point(tokens, index + 2)
            place = (point, tokens[after])
    design["components"][name] = {"master": master, "place": place}


def read_pin(design, tokens):
    name = clean(tokens[1])
    pin = {"net": None, "direction": None, "ports": []}
    port = {"shapes": [], "place": None, "vias": 0}
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            index += 1
            continue
        key = tokens[index + 1]
        index += 2
        if key == "NET":
            pin["net"] = clean(tokens[index])
        elif key == "DIRECTION":
            pin["direction"] = tokens[index]
        elif key == "PORT":
            if port["shapes"] or port["place"] or port["vias"]:
                pin["ports"].append(port)
                port = {"shapes": [], "place": None, "vias": 0}
        elif key == "LAYER":
            layer = tokens[index]
            index += 1
            while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            low, index = read_point(tokens, index)
            high, index = read_point(tokens, index)
            port["shapes"].append((layer, (min(low[0], high[0]), min(low[1], high[1]),
                                           max(low[0], high[0]), max(low[1], high[1]))))
        elif key == "POLYGON":
            layer = tokens[index]
            index += 1
            while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            points = []
            while index < len(tokens) and tokens[index] == "(":
                point, index = read_point(tokens, index)
                points.append(point)
            xs, ys = [p[0] for p in points], [p[1] for p in points]
            port["shapes"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
        elif key == "VIA":
            port["vias"] += 1
        elif key in PLACEMENT:
            point, index = read_point(tokens, index)
            port["place"] = (point, tokens[index])
    pin["ports"].append(port)
    design["pins"][name] = pin


def read_net(design, tokens, keep_wiring):
    name = clean(tokens[1])
    connections = []
    index = 2
    while index < len(tokens) and tokens[index] != "+":
        if tokens[index] == "MUSTJOIN":
            index += 1
            continue
        if tokens[index] != "(":
            raise ParseError(f"net {name}: connection not understood near '{' '.join(tokens[index:index + 5])}'")
        close = tokens.index(")", index)
        if close - index < 3:
            raise ParseError(f"net {name}: connection not understood near '{' '.join(tokens[index:index + 5])}'")
        connections.append((clean(tokens[index + 1]), clean(tokens[index + 2])))
        index = close + 1
    keep = keep_wiring is None or keep_wiring(connections)
    design["nets"][name] = {"connections": connections, "options": tokens[index:] if keep else []}


def read_wiring(options):
    """Split a net's wiring into segments of (layer, points, vias, patches)."""
    segments = []
    index = 0
    while index < len(options):
        if options[index] == "+" and index + 1 < len(options) and options[index + 1] in WIRING:
            index += 2
            words = []
            while index < len(options) and options[index] != "+":
                words.append(options[index])
                index += 1
            body = []
            for word in words + ["NEW"]:
                if word == "NEW":
                    if body:
                        segments.append(read_segment(body))
                    body = []
                else:
                    body.append(word)
        else:
            index += 1
    return segments


def read_segment(words):
    layer = words[0]
    index = 1
    points, vias, patches = [], [], []
    last = None
    while index < len(words):
        word = words[index]
        if word == "TAPER":
            index += 1
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            if len(values) < 2:
                raise ParseError(f"wiring point not understood: {' '.join(words[index:close + 1])}")
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            last = (x, y)
            points.append(last)
            index = close + 1
        elif word == "RECT":
            close = words.index(")", index)
            dx1, dy1, dx2, dy2 = (int(value) for value in words[index + 2:close])
            if last is None:
                raise ParseError(f"patch without a point on {layer}")
            patches.append((last[0] + min(dx1, dx2), last[1] + min(dy1, dy2),
                            last[0] + max(dx1, dx2), last[1] + max(dy1, dy2)))
            index = close + 1
        elif word == "VIRTUAL":
            close = words.index(")", index)
            index = close + 1
            last = None
        elif word in ("N", "S", "E", "W", "FN", "FS", "FE", "FW") and vias:
            index += 1
        else:
            vias.append(word)
            index += 1
    return {"layer": layer, "points": points, "vias": vias, "patches": patches}


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------
def read_lef(path, macro_name):
    """Return the size and pins of one macro, shapes in microns."""
    macro = None
    pin = None
    in_port = False
    layer = None
    ended = False
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            if macro is None:
                if words[0] == "MACRO" and words[1:2] == [macro_name]:
                    macro = {"size": None, "origin": (0.0, 0.0), "pins": {}}
                continue
            if words[0] == "END":
                if len(words) > 1 and words[1] == macro_name and pin is None:
                    ended = True
                    break
                if pin is not None and len(words) > 1 and words[1] == pin:
                    pin = None
                elif in_port:
                    in_port = False
                continue
            if words[0] == "SIZE" and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN" and pin is None:
                macro["origin"] = (float(words[1]), float(words[2]))
            elif words[0] == "OBS":
                in_port = True
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = {"direction": None, "shapes": []}
            elif pin is not None and words[0] == "DIRECTION":
                macro["pins"][pin]["direction"] = words[1]
            elif pin is not None and words[0] == "PORT":
                in_port = True
            elif pin is not None and in_port and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and in_port and words[0] in ("RECT", "POLYGON"):
                values = [float(word) for word in words[1:] if re.match(r"^-?[\d.]+$", word)]
                if words[1] == "MASK":
                    values = values[1:]
                if len(values) < 4 or len(values) % 2:
                    raise ParseError(f"pin {pin}: shape not understood: {line.strip()}")
                xs, ys = values[0::2], values[1::2]
                macro["pins"][pin]["shapes"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
    if macro is None:
        raise ParseError(f"no MACRO {macro_name}")
    if not ended:
        raise ParseError(f"no END {macro_name}: the file is cut short")
    if macro["size"] is None:
        raise ParseError(f"MACRO {macro_name} has no SIZE")
    return macro


def lef_shapes(pin, macro, units):
    """A LEF pin's shapes in database units, in the macro's own frame."""
    ox, oy = macro["origin"]
    return [(layer, tuple(round((value + (ox if axis % 2 == 0 else oy)) * units) for axis, value in enumerate(rect)))
            for layer, rect in pin["shapes"]]


def def_pin_shapes(pin):
    """A DEF pin's shapes placed on the die; None when a port is not placed."""
    shapes = []
    for port in pin["ports"]:
        if port["place"] is None:
            return None
        point, orient = port["place"]
        shapes.extend((layer, place_rect(rect, point, orient)) for layer, rect in port["shapes"])
    return shapes


# ------------------------------------------------------------------------------
# Expected ports
# ------------------------------------------------------------------------------
def expected_ports(lanes, widths):
    """Map each top converter port to its lane and lane pin."""
    ports = {}
    for lane in range(lanes):
        for clock in CLOCKS:
            ports[f"adc{lane}_{clock}"] = (lane, clock)
        for group, bits in widths.items():
            for bit in range(bits):
                ports[f"adc{lane}_{group}[{bit}]"] = (lane, f"adc_{group}[{bit}]")
    return ports


def describe_wiring(segments, units):
    length = 0
    layers = set()
    vias = 0
    patches = 0
    for segment in segments:
        layers.add(segment["layer"])
        vias += len(segment["vias"])
        patches += len(segment["patches"])
        for first, second in zip(segment["points"], segment["points"][1:]):
            length += abs(second[0] - first[0]) + abs(second[1] - first[1])
    return (f"wire {length / units:.3f} um on {' '.join(sorted(layers))} in {len(segments)} segments, "
            f"vias {vias}, patches {patches}")


def pin_access_only(segments, shapes):
    """True when the wiring is zero-length and lies within the pins' own shapes."""
    for segment in segments:
        if segment["vias"]:
            return False
        boxes = [rect for layer, rect in shapes if layer == segment["layer"]]
        points = segment["points"]
        if any(point != points[0] for point in points):
            return False
        for point in points:
            if not any(inside((point[0], point[1], point[0], point[1]), box) for box in boxes):
                return False
        for patch in segment["patches"]:
            if not any(inside(patch, box) for box in boxes):
                return False
    return True


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
class Faults:
    def __init__(self):
        self.items = defaultdict(list)
        self.ports = set()

    def add(self, group, text, ports=()):
        self.items[group].append(text)
        self.ports.update([ports] if isinstance(ports, str) else ports)

    def total(self):
        return sum(len(items) for items in self.items.values())

    def show(self, limit):
        for group, items in self.items.items():
            for text in items[:limit]:
                print(f"  {group:<9} {text}")
            if len(items) > limit:
                print(f"  {group:<9} ... and {len(items) - limit} more")


def check_top(top, macro, expected, faults):
    """Items 1 to 4 on the top's DEF; returns the count of zero-length pin accesses."""
    units = top["units"]

    # Ports present and none beyond the expected ones
    found = {name for name in top["pins"] if TOP_PORT.match(name)}
    for name in sorted(set(expected) - found, key=port_order):
        faults.add("ports", f"{name}: no such port in the top", name)
    for name in sorted(found - set(expected), key=port_order):
        faults.add("ports", f"{name}: converter port beyond {len(expected)} expected", name)

    # Lane instances
    lanes = {}
    for lane in sorted({lane for lane, _ in expected.values()}):
        instance = LANE_INSTANCE.format(lane)
        component = top["components"].get(instance)
        ports = [name for name, (number, _) in expected.items() if number == lane]
        if component is None:
            faults.add("lanes", f"{instance}: no such component in the top", ports)
        elif component["master"] != LANE_CELL:
            faults.add("lanes", f"{instance}: is {component['master']}, not {LANE_CELL}", ports)
        elif component["place"] is None:
            faults.add("lanes", f"{instance}: not placed", ports)
        else:
            lanes[lane] = component["place"]
    width, height = (round(value * units) for value in macro["size"])

    accesses = 0
    for name in sorted(found & set(expected), key=port_order):
        lane, lane_pin = expected[name]
        instance = LANE_INSTANCE.format(lane)
        pin = top["pins"][name]
        lef_pin = macro["pins"].get(lane_pin)
        if lef_pin is None:
            faults.add("lanes", f"{name}: {LANE_CELL} has no pin {lane_pin}", name)
            continue

        # Net joins the port and the lane pin only
        net = top["nets"].get(pin["net"])
        if net is None:
            faults.add("nets", f"{name}: net {pin['net']} not in NETS", name)
            continue
        wanted = {("PIN", name), (instance, lane_pin)}
        others = [f"{first} {second}" for first, second in net["connections"] if (first, second) not in wanted]
        if others:
            faults.add("nets", f"{name}: net {pin['net']} also joins {', '.join(others[:4])}"
                       + (f" and {len(others) - 4} more" if len(others) > 4 else ""), name)
        for first, second in sorted(wanted - set(net["connections"])):
            owner = "port" if first == "PIN" else first
            faults.add("nets", f"{name}: net {pin['net']} misses {owner} {second}", name)
        if lef_pin["direction"] and pin["direction"] and lef_pin["direction"] != pin["direction"]:
            faults.add("nets", f"{name}: {pin['direction'].lower()} port on {lef_pin['direction'].lower()} "
                       f"lane pin {lane_pin}", name)

        # Shapes of both pins
        port_shapes = def_pin_shapes(pin)
        if port_shapes is None:
            faults.add("abutment", f"{name}: port not placed", name)
            continue
        if not port_shapes:
            faults.add("abutment", f"{name}: port has no shape", name)
            continue
        if lane not in lanes:
            continue
        point, orient = lanes[lane]
        lane_shapes = [(layer, place_rect(rect, point, orient, width, height))
                       for layer, rect in lef_shapes(lef_pin, macro, units)]
        if not lane_shapes:
            faults.add("abutment", f"{name}: {LANE_CELL} pin {lane_pin} has no shape", name)
            continue
        if not shapes_overlap(port_shapes, lane_shapes):
            layers = sorted({layer for layer, _ in port_shapes}) + ["/"] + sorted({layer for layer, _ in lane_shapes})
            faults.add("abutment", f"{name}: port shape misses {instance} {lane_pin} by "
                       f"{gap(port_shapes, lane_shapes) / units:.3f} um (layers {' '.join(layers)})", name)

        # Wiring on the net
        segments = read_wiring(net["options"])
        if segments:
            if pin_access_only(segments, port_shapes + lane_shapes):
                accesses += 1
            else:
                faults.add("wiring", f"{name}: {describe_wiring(segments, units)}", name)
    return accesses


def converter_net(connections):
    return any(first == "PIN" and TOP_PORT.match(second) for first, second in connections)


def port_order(name):
    match = TOP_PORT.match(name)
    if not match:
        return (99, name, 0)
    return (int(match.group(1)), match.group(2), int(match.group(4) or 0))


def check_lane(lane, macro, expected, faults):
    """Item 5 on the lane's own layout, and its pins against the abstract."""
    units = lane["units"]
    served = defaultdict(list)
    for name, (_, lane_pin) in expected.items():
        served[lane_pin].append(name)
    if lane["name"] != LANE_CELL:
        faults.add("buffers", f"lane layout is design {lane['name']}, not {LANE_CELL}", expected)
    reached = {}
    buffered = 0
    for lane_pin in sorted(served):
        ports = served[lane_pin]
        pin = lane["pins"].get(lane_pin)
        if pin is None:
            faults.add("buffers", f"{LANE_CELL} {lane_pin}: no such pin in the lane layout", ports)
            continue

        # Abstract against layout
        lef_pin = macro["pins"].get(lane_pin)
        layout_shapes = def_pin_shapes(pin)
        if lef_pin is not None and layout_shapes is not None:
            if not shapes_overlap(layout_shapes, lef_shapes(lef_pin, macro, units)):
                faults.add("abstract", f"{LANE_CELL} {lane_pin}: abstract shape is not where the layout's pin is",
                           ports)

        net = lane["nets"].get(pin["net"])
        if net is None:
            faults.add("buffers", f"{LANE_CELL} {lane_pin}: net {pin['net']} not in NETS", ports)
            continue
        cells = []
        for instance, cell_pin in net["connections"]:
            if instance == "PIN":
                continue
            component = lane["components"].get(instance)
            if component is None:
                faults.add("buffers", f"{LANE_CELL} {lane_pin}: net joins {instance}, which is not a component",
                           ports)
                continue
            cells.append((instance, cell_pin, component["master"]))

        # Clocks go to the tree and the clock switch
        if lane_pin in CLOCKS:
            reached[lane_pin] = cells
            if not cells:
                faults.add("buffers", f"{LANE_CELL} {lane_pin}: clock pin reaches no cell", ports)
            continue

        side = BUFFER_OUTPUT if pin["direction"] == "OUTPUT" else BUFFER_INPUT
        listed = ", ".join(f"{master} {instance}/{cell_pin}" for instance, cell_pin, master in cells[:4])
        if len(cells) != 1:
            faults.add("buffers", f"{LANE_CELL} {lane_pin}: net {pin['net']} joins {len(cells)} cells"
                       + (f" ({listed})" if cells else ""), ports)
        elif not BUFFER.match(cells[0][2]) or cells[0][1] != side:
            faults.add("buffers", f"{LANE_CELL} {lane_pin}: reaches {listed}, not a buffer's {side} pin", ports)
        else:
            buffered += 1
    return buffered, reached


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Converter ports abut their lane pins")
    parser.add_argument("top_def", nargs="?", default="build/tiadc_top/final/tiadc_top.def")
    parser.add_argument("--lane-lef", default="build/tiadc_lane/abstract/tiadc_lane.lef")
    parser.add_argument("--lane-def", default="build/tiadc_lane/final/tiadc_lane.def")
    parser.add_argument("--lanes", type=int, default=LANES)
    parser.add_argument("--data-bits", type=int, default=DATA_BITS)
    parser.add_argument("--index-bits", type=int, default=INDEX_BITS)
    parser.add_argument("--trim-bits", type=int, default=TRIM_BITS)
    parser.add_argument("--show", type=int, default=SHOWN, help="faults listed in each group")
    args = parser.parse_args()

    widths = {"data": args.data_bits, "index": args.index_bits, "trim": args.trim_bits}
    expected = expected_ports(args.lanes, widths)
    if not expected:
        print("FAIL  converter ports: no port expected")
        return 1
    print(f"top DEF    {args.top_def}")
    print(f"lane LEF   {args.lane_lef}")
    print(f"lane DEF   {args.lane_def}")

    # Inputs
    readers = (
        ("top DEF", args.top_def, lambda path: read_def(path, converter_net)),
        ("lane LEF", args.lane_lef, lambda path: read_lef(path, LANE_CELL)),
        ("lane DEF", args.lane_def, lambda path: read_def(path, lambda connections: False)),
    )
    inputs = {}
    unread = []
    for label, path, reader in readers:
        try:
            inputs[label] = reader(path)
        except (OSError, ParseError, ValueError, IndexError) as error:
            unread.append(f"{label} {path} not read: {error}")
    if unread:
        for text in unread:
            print(f"  read      {text}")
        print(f"FAIL  converter ports: {len(unread)} of {len(readers)} inputs not read")
        return 1
    top, macro, lane = inputs["top DEF"], inputs["lane LEF"], inputs["lane DEF"]

    # Checks
    faults = Faults()
    try:
        accesses = check_top(top, macro, expected, faults)
        buffered, reached = check_lane(lane, macro, expected, faults)
    except (ParseError, ValueError, IndexError) as error:
        print(f"  read      {error}")
        print("FAIL  converter ports: a net or pin could not be read")
        return 1

    found = sum(1 for name in top["pins"] if name in expected)
    print(f"ports      {found} of {len(expected)} ({args.lanes} lanes of "
          f"{len(expected) // max(args.lanes, 1)}: 2 clocks, data {args.data_bits}, "
          f"index {args.index_bits}, trim {args.trim_bits})")
    print(f"wiring     nets with wire {len(faults.items.get('wiring', []))}, "
          f"zero-length pin accesses within the pin shapes {accesses}")
    print(f"buffers    {buffered} of {sum(widths.values())} lane pins on one buffer each")
    for clock, cells in sorted(reached.items()):
        listed = ", ".join(f"{master} {instance}/{cell_pin}" for instance, cell_pin, master in cells) or "nothing"
        print(f"  {clock} reaches {listed}")

    if faults.total():
        faults.show(args.show)
        groups = ", ".join(f"{group} {len(items)}" for group, items in faults.items.items())
        failed = len(faults.ports & set(expected))
        print(f"FAIL  converter ports: {failed} of {len(expected)} ports fail ({groups})")
        return 1
    print(f"PASS  converter ports: {len(expected)} ports abut their lane pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
