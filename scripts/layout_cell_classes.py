#!/usr/bin/env python3
# ============================================================================
# layout_cell_classes.py : cells added by the layout, by class
# ============================================================================

import argparse
import collections
import csv
import re
import sys

# Physical cells, counted apart
PHYSICAL = re.compile(r"__(fill|tap\w*|decap|diode)_\d+$")
TIE = re.compile(r"__conb_\d+$")
BUFFER = re.compile(r"__(buf|clkbuf|inv|clkinv|dlygate\w*|clkdlybuf\w*|dlymetal\w*)_\d+$")
FLOP = re.compile(r"__s?e?df\w*_\d+$")
GATE = re.compile(r"__s?dlclkp_\d+$")

# Classes by the name that each step gives its cells. The placer's timing
# mode repairs the design with cells named as setup repair names them, so
# rebuffer cells go by the stage they first appear in.
NAMED_CLASSES = [
    ("clock tree", re.compile(r"^(clkbuf|clkload|delaybuf)_")),
    ("hold repair", re.compile(r"^hold\d+$")),
    ("port buffers", re.compile(r"^(input|output)\d+$")),
    ("transition repair", re.compile(r"^(load_slew|max_cap|max_length|wire|fanout)\d+$")),
    ("setup repair", re.compile(r"^(rebuffer|split|clone|gate_clone)\d+(_\d+)?$")),
    ("logic rebuild", re.compile(r"^remap\d+$")),
    ("antenna buffers", re.compile(r"^(antbuf|antload)\d+$")),
    ("scan stitch", re.compile(r"^scan_out_gate_\d+$")),
    ("reset tree", re.compile(r"^resettree_\d+_\d+$")),
]
PLACEMENT_STAGE = "4_global_place"
CLASS_ORDER = ["clock tree", "reset tree", "hold repair", "port buffers", "placement repair",
               "transition repair", "setup repair", "logic rebuild", "antenna buffers",
               "tie copies", "scan stitch", "other"]
CLOSING = "closing rounds"

UNIT = re.compile(r"^(g_lane\[\d+\]\.u_\w+|u_\w+)")

DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+([^\s+;]\S*)(\s+\+.*)?\s*;\s*$")
DEF_CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
DEF_COUNT = re.compile(r"^(COMPONENTS|NETS|PINS)\s+(\d+)\s*;")


def fail(message):
    print("layout_cell_classes: ERROR " + message)
    sys.exit(2)


def unescape(name):
    return name.replace("\\", "")


def unit_of(instance):
    match = UNIT.match(instance)
    if not match:
        return "top level"
    return re.sub(r"\[\d+\]", "[*]", re.sub(r"(u_[wt]bank)\d+", r"\1*", match.group(1)))


# ----------------------------------------------------------------------------
# LEF masters
# ----------------------------------------------------------------------------

def read_lef(path, masters):
    name = None
    pin = None
    with open(path) as text:
        for line in text:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO" and len(fields) > 1:
                name = fields[1]
                masters[name] = {"class": "", "area": None, "outputs": set()}
            elif name is None:
                continue
            elif fields[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(fields[1:]).rstrip(" ;")
            elif fields[0] == "SIZE" and len(fields) >= 4:
                masters[name]["area"] = float(fields[1]) * float(fields[3])
            elif fields[0] == "PIN" and len(fields) > 1:
                pin = fields[1]
            elif fields[0] == "DIRECTION" and pin is not None and fields[1].startswith("OUTPUT"):
                masters[name]["outputs"].add(pin)
            elif fields[0] == "END" and len(fields) > 1:
                if fields[1] == pin:
                    pin = None
                elif fields[1] == name:
                    name = None


# ----------------------------------------------------------------------------
# Synthesized netlist
# ----------------------------------------------------------------------------

def read_netlist(path):
    names = set()
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    ended = False
    with open(path) as text:
        for line in text:
            if line.startswith("endmodule"):
                ended = True
            match = instance.match(line)
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                names.add(unescape(match.group(2)))
    if not ended:
        fail(f"{path} ends before endmodule")
    if not names:
        fail(f"{path} has no cell instances")
    return names


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def statements(text, path, section):
    """Statements of one section, each with the line it starts on."""
    current, start = [], 0
    for number, line in text:
        stripped = line.strip()
        if stripped.startswith("END " + section):
            if current:
                fail(f"{path}:{start}: {section} statement without its closing semicolon")
            return
        if not stripped:
            continue
        if not current:
            if not stripped.startswith("- "):
                fail(f"{path}:{number}: unparsed line in {section}: {stripped[:80]}")
            start = number
        current.append(line)
        if stripped.endswith(";"):
            yield start, "".join(current)
            current = []
    fail(f"{path} ends inside {section}")


def read_def(path, with_nets):
    design = {"components": {}, "ports": {}, "nets": {}, "die": None}
    declared = {}
    seen = set()
    with open(path) as handle:
        text = enumerate(handle, 1)
        for number, line in text:
            if line.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = values
            match = DEF_COUNT.match(line)
            if not match:
                continue
            section, count = match.group(1), int(match.group(2))
            declared[section] = count
            seen.add(section)
            if section == "COMPONENTS":
                for start, statement in statements(text, path, section):
                    parsed = DEF_COMPONENT.match(statement.replace("\n", " "))
                    if not parsed:
                        fail(f"{path}:{start}: unparsed component: {statement.strip()[:80]}")
                    design["components"][unescape(parsed.group(1))] = parsed.group(2)
                got = len(design["components"])
            elif section == "PINS":
                for start, statement in statements(text, path, section):
                    name = re.match(r"\s*-\s+(\S+)", statement)
                    direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
                    if not name or not direction:
                        fail(f"{path}:{start}: unparsed pin: {statement.strip()[:80]}")
                    design["ports"][unescape(name.group(1))] = direction.group(1)
                got = len(design["ports"])
            elif section == "NETS":
                if not with_nets:
                    break
                for start, statement in statements(text, path, section):
                    head = re.split(r"\s\+\s", statement, maxsplit=1)[0]
                    name = re.match(r"\s*-\s+(\S+)", head)
                    if not name:
                        fail(f"{path}:{start}: unparsed net: {statement.strip()[:80]}")
                    pins = [(unescape(inst), pin) for inst, pin in DEF_CONNECTION.findall(head)]
                    design["nets"][unescape(name.group(1))] = pins
                got = len(design["nets"])
            if got != count:
                fail(f"{path}: {section} declares {count} entries, {got} read")
    for section in ["COMPONENTS", "PINS"] + (["NETS"] if with_nets else []):
        if section not in seen:
            fail(f"{path} has no {section} section")
    if design["die"] is None or len(design["die"]) < 4:
        fail(f"{path} has no DIEAREA")
    return design


# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

def read_power(path):
    power = {}
    with open(path) as source:
        header = source.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            fail(f"{path}: first line is not the instance table's header")
        total = header.index("total_w")
        for number, line in enumerate(source, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path}:{number}: {len(fields)} fields where the header has {len(header)}")
            try:
                power[fields[0]] = float(fields[total]) * 1e3
            except ValueError:
                fail(f"{path}:{number}: total_w is not a number: {fields[total]}")
    if not power:
        fail(f"{path} has no instance")
    return power


# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

def classify(name, master, stage):
    if TIE.search(master):
        return "tie copies"
    for label, pattern in NAMED_CLASSES:
        if pattern.match(name):
            if label == "setup repair" and stage == PLACEMENT_STAGE:
                return "placement repair"
            return label
    return "other"


def first_stages(stage_paths, netlist):
    first = {}
    for path in stage_paths:
        stage = re.sub(r"\.def$", "", path.rsplit("/", 1)[-1])
        for name in read_def(path, with_nets=False)["components"]:
            if name not in netlist and name not in first:
                first[name] = stage
    return first


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

class Connections:
    def __init__(self, design, masters, added):
        self.components = design["components"]
        self.added = added
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.net_of = {}
        for net, pins in design["nets"].items():
            for inst, pin in pins:
                self.net_of[(inst, pin)] = net
                if inst == "PIN":
                    if design["ports"].get(pin) == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                master = self.components.get(inst)
                if master is None:
                    fail(f"net {net} connects {inst}, which is not a component")
                if pin in masters[master]["outputs"]:
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))

    def is_added_buffer(self, inst):
        return inst in self.added and BUFFER.search(self.components[inst]) is not None

    def output_net(self, inst):
        for pin in ("X", "Y"):
            if (inst, pin) in self.net_of:
                return self.net_of[(inst, pin)]
        return None

    def root(self, inst, depth=0):
        """First driver upstream that the layout did not add as a buffer."""
        net = self.net_of.get((inst, "A"))
        if net is None or net not in self.driver or depth > 200:
            return ("none", "")
        source = self.driver[net]
        if source[0] != "PIN" and self.is_added_buffer(source[0]):
            return self.root(source[0], depth + 1)
        return source

    def sinks(self, inst, depth=0):
        """Pins downstream, through the buffers that the layout added."""
        net = self.output_net(inst)
        if net is None or depth > 200:
            return []
        found = []
        for load in self.loads[net]:
            if load[0] != "PIN" and self.is_added_buffer(load[0]):
                found.extend(self.sinks(load[0], depth + 1))
            else:
                found.append(load)
        return found

    def tree(self, net, depth=0):
        """Buffers that the layout added below a net, and the pins they reach."""
        cells, pins = [], []
        for load in self.loads[net]:
            if load[0] != "PIN" and self.is_added_buffer(load[0]):
                below = self.output_net(load[0])
                cells.append((load[0], depth + 1))
                if below is not None:
                    more_cells, more_pins = self.tree(below, depth + 1)
                    cells.extend(more_cells)
                    pins.extend(more_pins)
            else:
                pins.append(load)
        return cells, pins


def pin_kind(components, inst, pin):
    if inst == "PIN":
        return "port"
    master = components[inst]
    if GATE.search(master):
        return {"SCE": "gate test pin", "GATE": "gate enable"}.get(pin, "gate " + pin)
    if FLOP.search(master):
        if pin in ("RESET_B", "SET_B"):
            return "flop set or reset"
        return {"SCE": "flop scan enable", "SCD": "flop scan data", "D": "flop data",
                "DE": "flop data enable", "CLK": "flop clock"}.get(pin, "flop " + pin)
    if master.startswith("sky130_sram"):
        return "SRAM pin"
    return "logic"


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def table(title, header, rows):
    print()
    print(title)
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    print("  ".join(str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                    for index, (cell, width) in enumerate(zip(header, widths))))
    for row in rows:
        print("  ".join(str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                        for index, (cell, width) in enumerate(zip(row, widths))))


def analyse(args):
    masters = {}
    for path in args.lef:
        read_lef(path, masters)
    netlist = read_netlist(args.netlist)
    first = first_stages(args.stage, netlist)
    stages = [re.sub(r"\.def$", "", path.rsplit("/", 1)[-1]) for path in args.stage] + [CLOSING]
    design = read_def(args.def_file, with_nets=True)
    components = design["components"]
    power = read_power(args.power) if args.power else None

    for name, master in components.items():
        if master not in masters or masters[master]["area"] is None:
            fail(f"no LEF size for {master} ({name})")

    # Classes and stages
    added = {}
    physical = collections.Counter()
    physical_area = collections.Counter()
    for name, master in components.items():
        if name in netlist:
            continue
        if PHYSICAL.search(master):
            kind = PHYSICAL.search(master).group(1)
            physical[kind] += 1
            physical_area[kind] += masters[master]["area"]
            continue
        added[name] = classify(name, master, first.get(name, CLOSING))
    removed = sum(1 for name in netlist if name not in components)

    count = collections.Counter(added.values())
    area = collections.Counter()
    milliwatts = collections.Counter()
    by_stage = collections.Counter()
    missing_power = []
    for name, label in added.items():
        area[label] += masters[components[name]]["area"]
        by_stage[(label, first.get(name, CLOSING))] += 1
        if power is not None:
            if name not in power:
                missing_power.append(name)
            else:
                milliwatts[label] += power[name]
    if missing_power:
        fail(f"{len(missing_power)} added cells have no power in {args.power}, first {missing_power[0]}")

    print(f"layout_cell_classes: {args.def_file}: {len(components)} components, "
          f"{len(netlist)} netlist cells of which {removed} are gone, {len(added)} added")
    header = ["Class", "Cells", "Area um2"] + (["Power mW"] if power is not None else [])
    rows = []
    for label in CLASS_ORDER:
        if count[label]:
            rows.append([label, count[label], f"{area[label]:.1f}"]
                        + ([f"{milliwatts[label]:.3f}"] if power is not None else []))
    rows.append(["total", len(added), f"{sum(area.values()):.1f}"]
                + ([f"{sum(milliwatts.values()):.3f}"] if power is not None else []))
    table("Added cells by class", header, rows)

    shown = [stage for stage in stages if any(by_stage[(label, stage)] for label in CLASS_ORDER)]
    rows = [[label] + [by_stage[(label, stage)] for stage in shown]
            for label in CLASS_ORDER if count[label]]
    table("Added cells by the stage they first appear in", ["Class"] + shown, rows)

    rows = [[kind, physical[kind], f"{physical_area[kind]:.1f}"] for kind in sorted(physical)]
    table("Physical cells", ["Kind", "Cells", "Area um2"], rows)

    # Loads
    links = Connections(design, masters, added)
    gates = [name for name, master in components.items() if GATE.search(master)]
    rows = []
    for pin in ("SCE", "GATE"):
        drivers = collections.Counter()
        for gate in gates:
            net = links.net_of.get((gate, pin))
            source = links.driver.get(net) if net else None
            if source is None:
                drivers["unconnected"] += 1
            elif source[0] == "PIN":
                drivers["port " + source[1]] += 1
            else:
                drivers[added.get(source[0], "netlist cell")] += 1
        for label, number in sorted(drivers.items(), key=lambda item: -item[1]):
            rows.append([f"{pin} from {label}", number])
    table(f"Drivers of the {len(gates)} clock gates' pins", ["Pin and driver", "Gates"], rows)

    trees = []
    for port in args.tree:
        source = tuple(port.rsplit("/", 1)) if "/" in port else ("PIN", port)
        net = links.net_of.get(source)
        if net is None:
            fail(f"{'pin' if '/' in port else 'port'} {port} is not in {args.def_file}")
        cells, pins = links.tree(net)
        classes = collections.Counter(added[cell] for cell, _ in cells)
        cell_area = sum(masters[components[cell]]["area"] for cell, _ in cells)
        depth = max((level for _, level in cells), default=0)
        kinds = collections.Counter(pin_kind(components, inst, pin) for inst, pin in pins)
        trees.append((port, cells, cell_area, depth, classes, kinds))
        rows = [[label, number] for label, number in classes.most_common()]
        rows += [["sinks: " + kind, number] for kind, number in kinds.most_common()]
        tree_power = f", {sum(power.get(cell, 0.0) for cell, _ in cells):.3f} mW" if power else ""
        table(f"Tree of {port}: {len(cells)} cells, {cell_area:.1f} um2, {depth} levels{tree_power}",
              ["Cells and sinks", "Count"], rows)

    # Hold buffers by the endpoint they delay
    ends = collections.Counter()
    for name, label in added.items():
        if label != "hold repair":
            continue
        reached = links.sinks(name)
        if not reached:
            ends[("none", "none")] += 1
            continue
        kinds = collections.Counter(("port" if inst == "PIN" else unit_of(inst),
                                     pin_kind(components, inst, pin)) for inst, pin in reached)
        ends[kinds.most_common(1)[0][0]] += 1
    rows = [[unit, kind, number] for (unit, kind), number in sorted(ends.items(), key=lambda item: -item[1])]
    table("Hold buffers by the endpoints they delay", ["Unit", "Endpoint pin", "Cells"], rows)

    # Roots of the other repair classes
    for label in ("placement repair", "transition repair", "setup repair"):
        roots = collections.Counter()
        for name, cell_class in added.items():
            if cell_class != label:
                continue
            source = links.root(name)
            if source[0] == "PIN":
                roots["port " + source[1]] += 1
            elif source[0] == "none":
                roots["no driver"] += 1
            else:
                master = components[source[0]]
                kind = "clock gate output" if GATE.search(master) else \
                    "flop output" if FLOP.search(master) else \
                    "SRAM output" if master.startswith("sky130_sram") else "logic output"
                roots[f"{kind}, {unit_of(source[0])}"] += 1
        rows = [[root, number] for root, number in roots.most_common(args.top)]
        if rows:
            table(f"Roots of {label} cells (first {args.top})", ["Net driven from", "Cells"], rows)

    if args.csv:
        with open(args.csv, "w", newline="") as out:
            writer = csv.writer(out)
            writer.writerow(["class", "cells", "area_um2", "power_mw"])
            for label in CLASS_ORDER:
                writer.writerow([label, count[label], f"{area[label]:.3f}",
                                 f"{milliwatts[label]:.6f}" if power is not None else ""])
            for port, cells, cell_area, depth, classes, kinds in trees:
                tree_power = sum(power.get(cell, 0.0) for cell, _ in cells) if power else None
                writer.writerow([f"tree {port}", len(cells), f"{cell_area:.3f}",
                                 f"{tree_power:.6f}" if tree_power is not None else ""])


def compare(before_path, after_path):
    def load(path):
        rows = {}
        with open(path) as source:
            reader = csv.DictReader(source)
            if reader.fieldnames != ["class", "cells", "area_um2", "power_mw"]:
                fail(f"{path}: first line is not this script's header")
            for row in reader:
                try:
                    rows[row["class"]] = (int(row["cells"]), float(row["area_um2"]),
                                          float(row["power_mw"]) if row["power_mw"] else None)
                except ValueError:
                    fail(f"{path}: unparsed row {row}")
        if not rows:
            fail(f"{path} has no rows")
        return rows

    before, after = load(before_path), load(after_path)
    rows = []
    for label in list(before) + [label for label in after if label not in before]:
        old = before.get(label, (0, 0.0, None))
        new = after.get(label, (0, 0.0, None))
        if not old[0] and not new[0]:
            continue
        power = f"{new[2] - old[2]:+.3f}" if old[2] is not None and new[2] is not None else "-"
        rows.append([label, old[0], new[0], f"{new[0] - old[0]:+d}",
                     f"{old[1]:.1f}", f"{new[1]:.1f}", f"{new[1] - old[1]:+.1f}", power])
    table(f"{before_path} against {after_path}",
          ["Class", "Cells", "Cells", "Change", "Area um2", "Area um2", "Change", "Power mW"], rows)


def main():
    parser = argparse.ArgumentParser(description="Cells that the layout added, by class, stage and load.")
    parser.add_argument("--netlist", help="synthesized netlist")
    parser.add_argument("--def", dest="def_file", help="layout whose cells are counted")
    parser.add_argument("--stage", nargs="+", default=[], help="stage DEFs in flow order")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--power", help="instance power table of a sign-off run")
    parser.add_argument("--tree", action="append", default=[],
                        help="input port, or output pin as INSTANCE/PIN, whose buffer tree is traced")
    parser.add_argument("--top", type=int, default=8, help="rows of each root table")
    parser.add_argument("--csv", help="class table for --compare")
    parser.add_argument("--compare", nargs=2, metavar=("BEFORE", "AFTER"))
    args = parser.parse_args()

    try:
        if args.compare:
            compare(*args.compare)
            return
        if not (args.netlist and args.def_file and args.stage and args.lef):
            fail("--netlist, --def, --stage and --lef are needed")
        analyse(args)
    except OSError as error:
        fail(str(error))


if __name__ == "__main__":
    main()
