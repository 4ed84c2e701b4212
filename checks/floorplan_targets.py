#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# floorplan_targets.py  Floorplan and scan targets held against a DEF
# ------------------------------------------------------------------------------
"""Hold a placed or routed DEF and its flow settings to the floorplan targets.

Usage: floorplan_targets.py LEVEL DEF CONFIG_MK [--stage place|route] [--chains N]
                            [--longest N]

LEVEL is tiadc_lane or tiadc_top. Every target prints one line, PASS or FAIL,
and the script exits 1 if any target fails or cannot be evaluated.
"""

import argparse
import glob
import os
import re
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

# ------------------------------------------------------------------------------
# Targets of the specification
# ------------------------------------------------------------------------------
LANE_ASPECT = (2.0, 2.6)             # height over width, about 2.3
LANE_UTIL_FINAL = (54.0, 62.0)       # percent, aimed at 58
LANE_UTIL_PLACE = (45.0, 60.0)       # percent, before tree and hold buffers
LANE_TOP_LAYER = "M6"
TOP_TOP_LAYER = "M7"
KEEPOUT_W = 60.0                     # um
KEEPOUT_H = 45.0
CHANNEL_MAX = 12.0                   # um between neighbouring lanes
LANE_COUNT = 8
SRAM_COUNT = 12
SRAM_CELL = "fakeram_256x64"
LANE_CELL = "tiadc_lane"
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
BUFFER = re.compile(r"(BUF|INV|CKINV|HB)")
LATCH = re.compile(r"(DLL|DHL)")

LANE_SOUTH = re.compile(r"^(clk_hi|clk_lo|adc_data|adc_index|adc_trim)(\[|$)")
TOP_SOUTH = re.compile(r"^adc[0-7]_")
TOP_NORTH = re.compile(r"^(dsp_data|dsp_valid|dsp_clk_hi|dsp_clk_lo)(\[|$)")
TOP_WEST = re.compile(r"^(pclk|presetn|psel|penable|pwrite|paddr|pwdata|prdata|pready|pslverr|irq|"
                      r"adc_rst_n|dsp_rst_n|scan_clk|scan_en|scan_in|scan_out|test_mode)(\[|$)")


class Report:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def check(self, name, ok, detail):
        state = "PASS" if ok else "FAIL"
        print(f"{state}  {name:<28} {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


# ------------------------------------------------------------------------------
# DEF and LEF reading
# ------------------------------------------------------------------------------
def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        raise ValueError("no UNITS DISTANCE MICRONS line")
    scale = float(units.group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die:
        raise ValueError("no rectangular DIEAREA")
    design = {"die": tuple(float(v) / scale for v in die.groups()), "components": [], "pins": {},
              "blockages": [], "chains": 0}

    body = section(text, "COMPONENTS")
    for entry in body.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, cell, x, y, orient = match.groups()
            design["components"].append((name, cell, float(x) / scale, float(y) / scale, orient))
        elif re.search(r"-\s+\S+\s+\S+", entry) and "UNPLACED" in entry:
            design["components"].append((entry.split()[1], entry.split()[2], None, None, None))

    # Supply ports belong to the grid, not to an edge
    inputs = set()
    body = section(text, "PINS")
    for entry in body.split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", entry):
            continue
        if name and re.search(r"\+\s+DIRECTION\s+INPUT", entry):
            inputs.add(name.group(1).replace("\\", ""))
        if name and place:
            design["pins"][name.group(1).replace("\\", "")] = (
                float(place.group(1)) / scale, float(place.group(2)) / scale, layer.group(1) if layer else None)

    # Connectivity: each net's instance pins, and each instance pin's net
    cells = {c[0].replace("\\", ""): c[1] for c in design["components"]}
    net_pins = {}
    pin_net = {}
    body = section(text, "NETS", required=False)
    for entry in body.split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)]
        net_pins[name.group(1)] = pins
        for pin in pins:
            pin_net[pin] = name.group(1)

    # Flops clocked from a converter clock port through buffers only, ahead of
    # the test multiplexer, which scan_clk cannot reach
    design["port_clocked"] = set()
    for port in inputs - {"scan_clk"}:
        pending = [pin_net.get(("PIN", port))]
        seen = set()
        while pending:
            net = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for inst, pin in net_pins.get(net, []):
                cell = cells.get(inst, "")
                if pin == "CLK" and re.match(r"(DFF|SDF)", cell):
                    design["port_clocked"].add(inst)
                elif pin == "A" and BUFFER.match(cell):
                    pending.append(pin_net.get((inst, "Y")))

    # Scan chains: from each scan input, through buffers, inverters and lockup
    # latches, from SI to QN of each scan flop, to a scan output. Functional
    # loads of a flop's output are passed over: the next link is the SI pin
    # or scan output that the net reaches through the fewest buffers. Repair
    # puts a link that crosses the top die behind ten buffers or more.
    def next_link(net):
        level = [net]
        seen = set()
        for _ in range(64):
            following = []
            for current in level:
                if current is None or current in seen:
                    continue
                seen.add(current)
                for inst, pin in net_pins.get(current, []):
                    if inst == "PIN" and pin.startswith("scan_out"):
                        return "end"
                    if pin == "SI" and cells.get(inst, "").startswith("SDF"):
                        return inst
                for inst, pin in net_pins.get(current, []):
                    if pin == "A" and BUFFER.match(cells.get(inst, "")):
                        following.append(pin_net.get((inst, "Y")))
                    elif pin == "D" and LATCH.match(cells.get(inst, "")):
                        following.append(pin_net.get((inst, "Q")))
            level = following
        return None

    design["chain_lengths"] = []
    for port in sorted(p for p in inputs if p.startswith("scan_in")):
        length = 0
        link = next_link(pin_net.get(("PIN", port)))
        visited = set()
        while link not in (None, "end") and link not in visited:
            visited.add(link)
            length += 1
            link = next_link(pin_net.get((link, "QN")))
        if link == "end" and length:
            design["chain_lengths"].append(length)

    body = section(text, "BLOCKAGES", required=False)
    for entry in body.split(";"):
        rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if not rect:
            continue
        box = tuple(float(v) / scale for v in rect.groups())
        layer = re.search(r"-\s+LAYER\s+(\S+)", entry)
        kind = layer.group(1) if layer else ("PLACEMENT" if "PLACEMENT" in entry else None)
        if kind:
            design["blockages"].append((kind, box))

    chains = section(text, "SCANCHAINS", required=False)
    design["chains"] = len(re.findall(r"^\s*-\s+\S+", chains, re.M)) or len(design["chain_lengths"])
    return design


def section(text, name, required=True):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
    if not match:
        if required:
            raise ValueError(f"no {name} section")
        return ""
    return match.group(1)


def read_sizes():
    sizes = {}
    files = glob.glob(os.path.join(FLOW_HOME, "platforms/asap7/lef/*.lef"))
    files += glob.glob(os.path.join(FLOW_HOME, "platforms/asap7/lef/*/*.lef"))
    for path in files:
        cell = None
        for line in open(path, errors="replace"):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                cell = words[1]
            elif cell and len(words) >= 4 and words[0] == "SIZE":
                sizes[cell] = (float(words[1]), float(words[3]))
    if not sizes:
        raise ValueError("no cell sizes found in the platform's LEF files")
    return sizes


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def side_of(pin, die):
    x, y = pin[0], pin[1]
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# ------------------------------------------------------------------------------
# Targets shared by both levels
# ------------------------------------------------------------------------------
def check_common(report, design, settings, top_layer, chains, longest):
    layer = settings.get("MAX_ROUTING_LAYER")
    report.check("routing_top_layer", layer == top_layer, f"MAX_ROUTING_LAYER = {layer}, target {top_layer}")

    high = LAYERS.index(top_layer)
    wrong = [name for name, pin in design["pins"].items()
             if pin[2] and pin[2] in LAYERS and LAYERS.index(pin[2]) > high]
    report.check("pin_layers", not wrong, f"{len(wrong)} pins above {top_layer}")

    unplaced = [c[0] for c in design["components"] if c[2] is None]
    report.check("all_placed", not unplaced, f"{len(unplaced)} unplaced instances")

    flops = [c for c in design["components"] if re.match(r"(DFF|SDF)", c[1])]
    plain = [c for c in flops if c[1].startswith("DFFH") or c[1].startswith("DFFL")]
    exempt = [c for c in plain if c[0].replace("\\", "") in design["port_clocked"]]
    plain = [c for c in plain if c[0].replace("\\", "") not in design["port_clocked"]]
    report.check("scan_flops", bool(flops) and not plain,
                 f"{len(flops) - len(plain) - len(exempt)} scan flops, {len(plain)} plain flops with a scan twin"
                 f" ({len(exempt)} more on a clock port, outside the chains)")
    if chains is not None:
        lengths = ", ".join(str(n) for n in design["chain_lengths"])
        report.check("scan_chains", design["chains"] == chains,
                     f"{design['chains']} chains, target {chains}" + (f", lengths {lengths}" if lengths else ""))
    # Shift time is set by the longest chain of the whole hierarchy
    if longest is not None:
        found = max(design["chain_lengths"], default=0)
        report.check("scan_chain_longest", 0 < found <= longest,
                     f"longest chain {found} flops, limit {longest}" if found else "no chain traced")


# ------------------------------------------------------------------------------
# Lane
# ------------------------------------------------------------------------------
def check_lane(report, design, settings, stage, sizes):
    x0, y0, x1, y1 = design["die"]
    width = x1 - x0
    height = y1 - y0
    aspect = height / width
    report.check("lane_aspect", LANE_ASPECT[0] <= aspect <= LANE_ASPECT[1],
                 f"{width:.2f} x {height:.2f} um, height/width {aspect:.2f}")

    core = [float(v) for v in settings.get("CORE_AREA", "").split()]
    if len(core) != 4:
        report.check("lane_utilization", False, "CORE_AREA not set in the flow settings")
    else:
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        missing = sorted({c[1] for c in design["components"] if c[1] not in sizes})
        cell_area = sum(sizes[c[1]][0] * sizes[c[1]][1] for c in design["components"]
                        if c[1] in sizes and not c[1].startswith(("FILLER", "DECAP")))
        util = 100.0 * cell_area / core_area
        bounds = LANE_UTIL_FINAL if stage == "route" else LANE_UTIL_PLACE
        report.check("lane_utilization", not missing and bounds[0] <= util <= bounds[1],
                     f"{util:.1f}% of {core_area:.0f} um2, bounds {bounds[0]}-{bounds[1]}%"
                     + (f", no size for {missing[:3]}" if missing else ""))

    wrong = []
    for name, pin in design["pins"].items():
        expected = "south" if LANE_SOUTH.match(name) else "north"
        if side_of(pin, design["die"]) != expected:
            wrong.append(name)
    report.check("lane_pin_sides", design["pins"] and not wrong,
                 f"{len(design['pins'])} pins, {len(wrong)} on the wrong edge {wrong[:4]}")

    order = []
    for port in range(10):
        xs = [pin[0] for name, pin in design["pins"].items()
              if re.match(rf"adc_data\[(\d+)\]$", name) and int(name[9:-1]) // 12 == port]
        if xs:
            order.append(sum(xs) / len(xs))
    ordered = len(order) == 10 and (order == sorted(order) or order == sorted(order, reverse=True))
    report.check("lane_port_order", ordered, f"{len(order)} sub-ADC port groups in order along the south edge")

    middle = (x0 + x1) / 2.0
    clocks = [design["pins"].get(name) for name in ("clk_hi", "clk_lo")]
    centred = all(pin and abs(pin[0] - middle) <= width / 6.0 for pin in clocks)
    report.check("lane_clock_pins", centred, "clk_hi and clk_lo within the middle third of the south edge")


# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------
def check_top(report, design, settings, sizes):
    x0, y0, x1, y1 = design["die"]
    middle = (x0 + x1) / 2.0

    keepout = (middle - KEEPOUT_W / 2, y0, middle + KEEPOUT_W / 2, y0 + KEEPOUT_H)
    placement = [b for kind, b in design["blockages"] if kind == "PLACEMENT" and covers(b, keepout)]
    report.check("keepout_placement", bool(placement),
                 f"placement blockage over {keepout[2]-keepout[0]:.0f} x {keepout[3]-keepout[1]:.0f} um at the south centre")
    routed = [layer for layer in LAYERS
              if any(kind == layer and covers(b, keepout) for kind, b in design["blockages"])]
    report.check("keepout_routing", routed == LAYERS, f"routing blockages on {routed}")

    inside = []
    for name, cell, x, y, orient in design["components"]:
        if x is None or cell not in sizes:
            continue
        w, h = sizes[cell]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        if overlaps((x, y, x + w, y + h), keepout):
            inside.append(name)
    report.check("keepout_empty", not inside, f"{len(inside)} instances inside the keep-out {inside[:3]}")

    lanes = sorted((c for c in design["components"] if c[1] == LANE_CELL), key=lambda c: c[2] or 0)
    names = [c[0] for c in lanes]
    expected = [f"u_lane{i}" for i in range(LANE_COUNT)]
    report.check("lane_row", names == expected, f"lanes west to east: {names}")
    if LANE_CELL not in sizes:
        report.check("lane_abstract", False, f"no LEF size for {LANE_CELL}")
        return
    lane_w, lane_h = sizes[LANE_CELL]
    flush = all(c[3] is not None and abs(c[3] - y0) < 0.01 and c[4] == "N" for c in lanes)
    report.check("lane_south_r0", len(lanes) == LANE_COUNT and flush, "every lane flush with the south edge in R0")
    gaps = [lanes[i + 1][2] - (lanes[i][2] + lane_w) for i in range(len(lanes) - 1)]
    channels = [g for i, g in enumerate(gaps) if i != 3]
    report.check("lane_channels", len(channels) == 6 and max(channels) <= CHANNEL_MAX and min(channels) >= 0,
                 "channels " + ", ".join(f"{g:.2f}" for g in channels) + f" um, limit {CHANNEL_MAX}")
    if len(lanes) == LANE_COUNT:
        split = lanes[3][2] + lane_w <= keepout[0] and lanes[4][2] >= keepout[2]
        report.check("lanes_beside_keepout", split, "lanes 0-3 west and 4-7 east of the keep-out")

    srams = sorted((c for c in design["components"] if c[1] == SRAM_CELL), key=lambda c: c[2] or 0)
    row = len({round(c[3], 3) for c in srams if c[3] is not None}) == 1
    orients = [c[4] for c in srams]
    paired = all(orients[i] == ("FN" if i % 2 == 0 else "N") for i in range(len(orients)))
    report.check("sram_row", len(srams) == SRAM_COUNT and row, f"{len(srams)} SRAMs, one row: {row}")
    report.check("sram_orientation", len(srams) == SRAM_COUNT and paired, f"orientations {orients}")

    wrong = []
    for name, pin in design["pins"].items():
        if TOP_SOUTH.match(name):
            expected = "south"
        elif TOP_NORTH.match(name):
            expected = "north"
        elif TOP_WEST.match(name):
            expected = "west"
        else:
            wrong.append(name + "(unknown)")
            continue
        if side_of(pin, design["die"]) != expected:
            wrong.append(name)
    report.check("top_pin_sides", design["pins"] and not wrong,
                 f"{len(design['pins'])} pins, {len(wrong)} wrong {wrong[:4]}")


def covers(outer, inner, tolerance=0.5):
    return (outer[0] <= inner[0] + tolerance and outer[1] <= inner[1] + tolerance
            and outer[2] >= inner[2] - tolerance and outer[3] >= inner[3] - tolerance)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level", choices=["tiadc_lane", "tiadc_top"])
    parser.add_argument("def_file")
    parser.add_argument("config_mk")
    parser.add_argument("--stage", choices=["place", "route"], default="place")
    parser.add_argument("--chains", type=int, default=None, help="scan chains expected in the DEF")
    parser.add_argument("--longest", type=int, default=None, help="flops allowed in the longest chain")
    args = parser.parse_args()

    report = Report()
    try:
        design = read_def(args.def_file)
        settings = read_settings(args.config_mk)
        sizes = read_sizes()
        if args.level == "tiadc_lane":
            check_common(report, design, settings, LANE_TOP_LAYER, args.chains, args.longest)
            check_lane(report, design, settings, args.stage, sizes)
        else:
            for path in glob.glob("build/tiadc_lane/abstract/*.lef"):
                sizes.update(read_macro_sizes(path))
            check_common(report, design, settings, TOP_TOP_LAYER, args.chains, args.longest)
            check_top(report, design, settings, sizes)
    except (OSError, ValueError, IndexError) as error:
        report.check("readable", False, str(error))

    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed or not report.passed else 0


def read_macro_sizes(path):
    sizes = {}
    cell = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            cell = words[1]
        elif cell and len(words) >= 4 and words[0] == "SIZE":
            sizes[cell] = (float(words[1]), float(words[3]))
    return sizes


if __name__ == "__main__":
    sys.exit(main())
