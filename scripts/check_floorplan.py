#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed design against the floorplan and scan targets
# ============================================================================

import argparse
import fnmatch
import re
import sys
from collections import defaultdict

HALO = 10.0
CHANNEL_MIN = 60.0
PIN_EDGE_TOLERANCE = 5.0

PIN_EDGES = [
    (r"^(s_axis_.*|corr_.*|clk|rst_n)$", "west"),
    (r"^(reg_.*|frame_start)$", "north"),
    (r"^(test_mode|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$", "south"),
]
MIRROR_ORIENTS = {"N", "S", "FN", "FS"}
PORT0_SOUTH = {"N", "FN"}
CONTROL_WEST = {"N", "FS"}

SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__s(e)?df")
PLAIN_FLOP = re.compile(r"^sky130_fd_sc_hd__(e)?df")
PASS_THROUGH = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal|clkdlybuf|inv|clkinv)")
CLOCK_GATE = re.compile(r"^sky130_fd_sc_hd__(sdlclkp|dlclkp)_")


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

class Library:
    def __init__(self):
        self.layers = []
        self.sites = {}
        self.macros = {}

    def read(self, path):
        macro = None
        pin = None
        layer = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "LAYER" and macro is None and len(words) == 2:
                    layer = words[1]
                elif key == "TYPE" and layer and words[1] == "ROUTING":
                    self.layers.append(layer)
                elif key == "SITE" and macro is None and len(words) == 2:
                    site = words[1]
                elif key == "SIZE" and macro is None:
                    self.sites[site] = (float(words[1]), float(words[3]))
                elif key == "MACRO":
                    macro = {"name": words[1], "class": "", "size": (0.0, 0.0), "pins": {}}
                    self.macros[words[1]] = macro
                    layer = None
                elif macro is not None and pin is None:
                    if key == "CLASS":
                        macro["class"] = " ".join(words[1:]).rstrip(" ;")
                    elif key == "SIZE":
                        macro["size"] = (float(words[1]), float(words[3]))
                    elif key == "PIN":
                        pin = words[1]
                        macro["pins"][pin] = "INPUT"
                    elif key == "END" and len(words) > 1 and words[1] == macro["name"]:
                        macro = None
                elif macro is not None and pin is not None:
                    if key == "DIRECTION":
                        macro["pins"][pin] = words[1]
                    elif key == "END" and len(words) > 1 and words[1] == pin:
                        pin = None


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

class Design:
    def __init__(self):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.routed_layers = defaultdict(set)

    def read(self, path, library):
        section = None
        statement = []
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words or words[0] == "#":
                    continue
                if section is None:
                    if words[0] == "UNITS":
                        self.units = float(words[3])
                    elif words[0] == "DIEAREA":
                        numbers = [float(w) / self.units for w in words if re.match(r"^-?\d+$", w)]
                        self.die = (numbers[0], numbers[1], numbers[2], numbers[3])
                    elif words[0] == "ROW":
                        self.add_row(words, library)
                    elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                        section = words[0]
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                    statement = []
                    continue
                statement.extend(words)
                if words[-1] != ";":
                    continue
                if section == "COMPONENTS":
                    self.add_component(statement)
                elif section == "PINS":
                    self.add_pin(statement)
                elif section == "NETS":
                    self.add_net(statement)
                statement = []

    def add_row(self, words, library):
        x, y = float(words[3]) / self.units, float(words[4]) / self.units
        count = int(words[7])
        step = float(words[11]) / self.units
        width, height = library.sites[words[2]]
        self.rows.append((x, y, x + count * step, y + height))

    def add_component(self, words):
        name, master = words[1], words[2]
        place = None
        orient = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                place = (float(words[index + 2]) / self.units, float(words[index + 3]) / self.units)
                orient = words[index + 5]
        self.components[name] = {"master": master, "place": place, "orient": orient}

    def add_pin(self, words):
        name = words[1]
        pin = {"net": None, "use": "SIGNAL", "layers": [], "place": None}
        for index, word in enumerate(words):
            if word == "NET":
                pin["net"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER":
                pin["layers"].append(words[index + 1])
            elif word in ("PLACED", "FIXED", "COVER"):
                pin["place"] = (float(words[index + 2]) / self.units, float(words[index + 3]) / self.units)
        self.pins[name] = pin

    def add_net(self, words):
        name = words[1]
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        for position, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and position + 1 < len(words):
                self.routed_layers[words[position + 1]].add(name)
        self.nets[name] = connections


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def component_box(component, library):
    width, height = library.macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["place"]
    return (x, y, x + width, y + height)


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    if width <= 1e-6 or height <= 1e-6:
        return 0.0
    return width * height


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def cluster(values, tolerance=1.0):
    groups = []
    for value in sorted(values):
        if groups and value - groups[-1][-1] <= tolerance:
            groups[-1].append(value)
        else:
            groups.append([value])
    return [group[0] for group in groups]


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failures = 0

    def result(self, passed, name, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {detail}")
        if not passed:
            self.failures += 1


def build_regions(design, library, macros):
    core = (min(r[0] for r in design.rows), min(r[1] for r in design.rows),
            max(r[2] for r in design.rows), max(r[3] for r in design.rows))
    boxes = [component_box(design.components[m], library) for m in macros]
    columns_x0 = min(b[0] for b in boxes) - HALO

    row_bottoms = cluster([b[1] for b in boxes])
    rows = []
    for bottom in row_bottoms:
        members = [b for b in boxes if abs(b[1] - bottom) <= 1.0]
        rows.append((bottom, max(b[3] for b in members), members))
    rows.sort(key=lambda row: -row[1])

    regions = {"west strip": [(core[0], core[1], columns_x0, core[3])]}
    keep_outs = []
    spaces = []
    edges = [core[3]] + [edge for row in rows for edge in (row[1], row[0])] + [core[1]]
    for upper, lower in zip(edges[0::2], edges[1::2]):
        spaces.append((lower, upper))

    channel_names = iter("ABCDEFGH")
    space_kind = []
    for lower, upper in spaces:
        if upper - lower >= CHANNEL_MIN:
            name = f"channel {next(channel_names)}"
            y0 = lower + (HALO if lower > core[1] + 1e-6 else 0.0)
            y1 = upper - (HALO if upper < core[3] - 1e-6 else 0.0)
            regions[name] = [(columns_x0, y0, core[2], y1)]
            space_kind.append("channel")
        else:
            if upper - lower > 1e-6:
                keep_outs.append((columns_x0, lower, core[2], upper))
            space_kind.append("gap")

    column_x = cluster([b[0] for b in boxes])
    gap_boxes = []
    for left, right in zip(column_x, column_x[1:]):
        left_edge = max(b[2] for b in boxes if abs(b[0] - left) <= 1.0) + HALO
        right_edge = right - HALO
        for bottom, top, members in rows:
            if right_edge > left_edge:
                gap_boxes.append((left_edge, bottom, right_edge, top))
    if gap_boxes:
        regions["column gap"] = gap_boxes
    return core, rows, spaces, space_kind, regions, keep_outs


def check_floorplan(design, library, report, util_target, util_tolerance, density_limit):
    macros = [n for n, c in design.components.items()
              if library.macros[c["master"]]["class"].startswith("BLOCK")]
    cells = [n for n, c in design.components.items()
             if library.macros[c["master"]]["class"].startswith("CORE")
             and "SPACER" not in library.macros[c["master"]]["class"]
             and "decap" not in c["master"]]

    unplaced = [n for n in macros + cells if design.components[n]["place"] is None]
    report.result(not unplaced, "placed", f"{len(unplaced)} unplaced instances"
                  + (f", first {unplaced[0]}" if unplaced else ""))
    if unplaced:
        return
    report.result(len(macros) == 10, "macro count", f"{len(macros)} macros")

    core, rows, spaces, space_kind, regions, keep_outs = build_regions(design, library, macros)
    cell_boxes = [(n, component_box(design.components[n], library)) for n in cells]
    macro_boxes = {m: component_box(design.components[m], library) for m in macros}

    # Utilization
    cell_area = sum((b[2] - b[0]) * (b[3] - b[1]) for _, b in cell_boxes)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    blocked = sum(overlap(grow(b, HALO), core) for b in macro_boxes.values())
    utilization = 100.0 * cell_area / (core_area - blocked)
    report.result(abs(utilization - util_target) <= util_tolerance, "utilization",
                  f"{utilization:.1f}% ({cell_area:.0f} um2 over {core_area - blocked:.0f} um2,"
                  f" target {util_target:.0f} +/- {util_tolerance:.0f})")

    # Outline
    width, height = core[2] - core[0], core[3] - core[1]
    report.result(abs(height / width - 1.5) <= 0.02, "outline",
                  f"core {width:.1f} x {height:.1f} um, ratio {height / width:.3f}")

    # Macros
    bad_orient = [m for m in macros if design.components[m]["orient"] not in MIRROR_ORIENTS]
    report.result(not bad_orient, "macro orientation",
                  "mirror only" if not bad_orient else
                  f"{len(bad_orient)} rotated, first {bad_orient[0]} {design.components[bad_orient[0]]['orient']}")
    outside = [m for m, b in macro_boxes.items() if overlap(b, core) < (b[2] - b[0]) * (b[3] - b[1]) - 1e-3]
    report.result(not outside, "macros in core",
                  "all inside" if not outside else f"{len(outside)} outside, first {outside[0]}")
    report.result(len(rows) == 5 and all(len(r[2]) == 2 for r in rows), "macro rows",
                  f"{len(rows)} rows of {[len(r[2]) for r in rows]}")

    # Port 0 faces a channel, controls face the strip or a column gap
    facing = []
    for index, (bottom, top, members) in enumerate(rows):
        for box in members:
            name = next(m for m, b in macro_boxes.items() if b == box)
            orient = design.components[name]["orient"]
            below = space_kind[index + 1]
            above = space_kind[index]
            if (below if orient in PORT0_SOUTH else above) != "channel":
                facing.append(f"{name} port 0")
            side_x = box[0] - 1.0 if orient in CONTROL_WEST else box[2] + 1.0
            if not core[0] < side_x < core[2]:
                facing.append(f"{name} controls")
    report.result(not facing, "macro pin edges",
                  "port 0 on a channel, controls inside" if not facing else ", ".join(facing[:3]))

    # Halos and keep-outs
    halo_cells = [n for n, b in cell_boxes
                  if any(overlap(b, grow(mb, HALO)) > 0 for mb in macro_boxes.values())]
    report.result(not halo_cells, "halos",
                  "free" if not halo_cells else f"{len(halo_cells)} cells, first {halo_cells[0]}")
    keep_cells = [n for n, b in cell_boxes if any(overlap(b, k) > 0 for k in keep_outs)]
    report.result(not keep_cells, "keep-outs",
                  f"{len(keep_outs)} bands free" if not keep_cells else
                  f"{len(keep_cells)} cells, first {keep_cells[0]}")

    # Region densities
    for name, boxes in regions.items():
        row_area = sum(overlap(r, b) for r in design.rows for b in boxes)
        used = sum(overlap(cb, b) for _, cb in cell_boxes for b in boxes)
        if name == "column gap" and row_area <= 0:
            width = min(b[2] - b[0] for b in boxes) + 2 * HALO
            report.result(used <= 0, "column gap",
                          f"{width:.1f} um, routing only" if used <= 0 else
                          f"{used:.0f} um2 of cells where no rows are")
            continue
        if row_area <= 0:
            report.result(False, "density", f"{name} has no rows")
            continue
        density = 100.0 * used / row_area
        report.result(density <= density_limit, "density",
                      f"{name:<11} {density:5.1f}% of {row_area:9.0f} um2 (limit {density_limit:.0f})")
    channels = [n for n in regions if n.startswith("channel")]
    report.result(len(channels) == 3, "channels", f"{len(channels)} channels")


def check_pins(design, report):
    x0, y0, x1, y1 = design.die
    wrong = []
    unplaced = []
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["place"] is None:
            unplaced.append(name)
            continue
        x, y = pin["place"]
        distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        edge = min(distances, key=distances.get)
        if distances[edge] > PIN_EDGE_TOLERANCE:
            edge = "inside"
        wanted = next((side for pattern, side in PIN_EDGES if re.match(pattern, name)), "unlisted")
        if edge != wanted:
            wrong.append(f"{name} on {edge}, wants {wanted}")
    report.result(not unplaced, "pins placed", f"{len(unplaced)} unplaced")
    report.result(not wrong, "pin edges",
                  f"{len(design.pins)} pins on their edges" if not wrong else
                  f"{len(wrong)} wrong, first {wrong[0]}")


def check_layers(design, library, settings, report):
    order = {layer: index for index, layer in enumerate(library.layers)}
    top = order["met4"]
    problems = []
    try:
        text = open(settings).read()
    except OSError as error:
        report.result(False, "layers", f"settings unreadable: {error}")
        return
    for variable in ("signal_layers", "clock_layers"):
        found = re.search(rf"^\s*set\s+{variable}\s+(\S+)-(\S+)", text, re.M)
        if not found:
            problems.append(f"{variable} not set")
        elif order.get(found.group(2), 99) > top:
            problems.append(f"{variable} reaches {found.group(2)}")
    for name, pin in design.pins.items():
        if pin["use"] not in ("POWER", "GROUND"):
            for layer in pin["layers"]:
                if order.get(layer, 99) > top:
                    problems.append(f"pin {name} on {layer}")
    for layer, nets in design.routed_layers.items():
        if layer in order and order[layer] > top:
            problems.append(f"{len(nets)} signal nets on {layer}")
    report.result(not problems, "routing layers",
                  "signals on met1 to met4" if not problems else ", ".join(problems[:3]))


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

def check_scan(design, library, chains_expected, max_length, report, unchained=()):
    pins_of_net = design.nets
    net_of = {}
    for net, connections in pins_of_net.items():
        for connection in connections:
            net_of[connection] = net

    def master(instance):
        return design.components[instance]["master"]

    def direction(instance, pin):
        return library.macros[master(instance)]["pins"].get(pin, "INPUT")

    def loads(net, seen=None):
        seen = seen or set()
        found = []
        for instance, pin in pins_of_net.get(net, []):
            if instance == "PIN":
                found.append(("PIN", pin))
            elif direction(instance, pin) == "INPUT":
                if PASS_THROUGH.match(master(instance)) and pin == "A" and instance not in seen:
                    seen.add(instance)
                    output = "X" if ("X" in library.macros[master(instance)]["pins"]) else "Y"
                    found.extend(loads(net_of.get((instance, output)), seen))
                else:
                    found.append((instance, pin))
        return found

    def driver(net):
        for instance, pin in pins_of_net.get(net, []):
            if instance == "PIN":
                if design.pins.get(pin, {}).get("use") != "POWER":
                    return ("PIN", pin)
            elif direction(instance, pin) == "OUTPUT":
                return (instance, pin)
        return None

    def source_port(net, depth=0):
        while net is not None and depth < 64:
            origin = driver(net)
            if origin is None:
                return None
            instance, pin = origin
            if instance == "PIN":
                return pin
            cell = master(instance)
            if CLOCK_GATE.match(cell):
                net = net_of.get((instance, "CLK"))
            elif PASS_THROUGH.match(cell):
                net = net_of.get((instance, "A"))
            else:
                return None
            depth += 1
        return None

    scan_flops = [n for n, c in design.components.items() if SCAN_FLOP.match(c["master"])]
    spare_flops = [n for n in scan_flops if any(fnmatch.fnmatchcase(n, p) for p in unchained)]
    plain = [n for n, c in design.components.items()
             if PLAIN_FLOP.match(c["master"]) and not SCAN_FLOP.match(c["master"])]
    report.result(not plain, "full scan",
                  f"{len(scan_flops)} scan flops" if not plain else
                  f"{len(plain)} flops without scan, first {plain[0]}")

    # One chain for each 1,200 flops of a clock, the reg_clk chain last.
    domains = defaultdict(int)
    for flop in scan_flops:
        if flop in spare_flops:
            continue
        domains[source_port(net_of.get((flop, "CLK")) or net_of.get((flop, "CLK_N")))] += 1
    needed = sum(-(-count // max_length) for count in domains.values())
    if not chains_expected:
        chains_expected = needed
    inputs = sorted((p for p in design.pins if re.match(r"^scan_in\[\d+\]$", p)),
                    key=lambda p: int(re.search(r"\d+", p).group()))
    counts = ", ".join(f"{count} on {port}" for port, count in sorted(domains.items(), key=str))
    report.result(len(inputs) == chains_expected, "chain count",
                  f"{len(inputs)} scan inputs, {chains_expected} wanted for {counts}")

    chained = set()
    problems = []
    lengths = []
    for port in inputs:
        chain = int(re.search(r"\d+", port).group())
        flops = []
        current = [l for l in loads(design.pins[port]["net"]) if l[1] == "SCD"]
        ended = False
        while len(current) == 1:
            flop = current[0][0]
            if flop in chained or flop in flops:
                problems.append(f"chain {chain} loops at {flop}")
                break
            flops.append(flop)
            following = loads(net_of.get((flop, "Q")))
            current = [l for l in following if l[1] == "SCD" and SCAN_FLOP.match(master(l[0]))]
            gates = [l for l in following if l[0] != "PIN" and re.match(r"^sky130_fd_sc_hd__and2_", master(l[0]))]
            if not current and gates:
                port_out = ("PIN", f"scan_out[{chain}]")
                reaching = [g for g in gates if port_out in loads(net_of.get((g[0], "X")))]
                gate, pin = (reaching or gates)[0]
                enable = source_port(net_of.get((gate, "B" if pin == "A" else "A")))
                if not reaching:
                    problems.append(f"chain {chain} ends away from scan_out[{chain}]")
                elif enable != "scan_en":
                    problems.append(f"chain {chain} output not gated by scan_en")
                ended = True
                if any(l[1] == "D" and SCAN_FLOP.match(master(l[0])) for l in following if l[0] != "PIN"):
                    problems.append(f"chain {chain} ends on {flop}, which feeds a flop's D")
        if not ended and not any(p.startswith(f"chain {chain} ") for p in problems):
            problems.append(f"chain {chain} broken after {len(flops)} flops")
        chained.update(flops)
        lengths.append(len(flops))

        clocks = defaultdict(int)
        for flop in flops:
            clock_net = net_of.get((flop, "CLK")) or net_of.get((flop, "CLK_N"))
            clocks[source_port(clock_net)] += 1
        wanted = "reg_clk" if chain == len(inputs) - 1 else "clk"
        if set(clocks) - {wanted}:
            others = {k: v for k, v in clocks.items() if k != wanted}
            problems.append(f"chain {chain} has flops on {others}")

    report.result(not problems, "chain structure",
                  "every chain from scan_in to scan_out" if not problems else
                  f"{len(problems)} faults, first: {problems[0]}")
    longest = max(lengths) if lengths else 0
    report.result(0 < longest <= max_length, "chain length",
                  f"{min(lengths) if lengths else 0} to {longest} flops (limit {max_length})")
    expected = [n for n in scan_flops if n not in set(spare_flops)]
    missing = len(set(expected) - set(chained))
    extra = len(set(chained) & set(spare_flops))
    report.result(missing == 0 and extra == 0, "flops chained",
                  f"{len(chained)} of {len(expected)}"
                  + (f", {len(spare_flops)} left out by name" if spare_flops else "")
                  + (f", {extra} of them chained" if extra else ""))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check a placed DEF against the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", required=True, help="flow settings holding the routing layers")
    parser.add_argument("--utilization", type=float, default=55.0)
    parser.add_argument("--utilization-tolerance", type=float, default=1.0)
    parser.add_argument("--density-limit", type=float, default=65.0)
    parser.add_argument("--chains", type=int, default=0,
                        help="chain count; by default one for each 1,200 flops of a clock")
    parser.add_argument("--chain-length", type=int, default=1200)
    parser.add_argument("--unchained", action="append", default=[],
                        help="name pattern of scan flops kept out of every chain, such as spare cells")
    arguments = parser.parse_args()

    library = Library()
    design = Design()
    try:
        for path in arguments.lef:
            library.read(path)
        design.read(arguments.def_file, library)
    except OSError as error:
        print(f"FAIL  input                  {error}")
        return 1
    if design.die is None or not design.rows or not design.components:
        print(f"FAIL  input                  {arguments.def_file} has no die, rows or components")
        return 1

    report = Report()
    check_floorplan(design, library, report, arguments.utilization,
                    arguments.utilization_tolerance, arguments.density_limit)
    check_pins(design, report)
    check_layers(design, library, arguments.settings, report)
    check_scan(design, library, arguments.chains, arguments.chain_length, report, arguments.unchained)

    print(f"{'FAILED' if report.failures else 'PASSED'}: {report.failures} failing checks")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
