#!/usr/bin/env python3
# ============================================================================
# power_by_unit.py : sign-off power and clock activity by unit
# ============================================================================

import argparse
import collections
import csv
import os
import re
import sys

# Buffers that the layout inserts, by the name prefix it gives them
LAYOUT_BUFFERS = ("rebuffer", "load_slew", "hold", "max_cap", "input", "output",
                  "antbuf", "antload", "wire", "resettree_")
LAYOUT_BUFFER_NAME = re.compile(r"^(%s)\d+(_\d+)?$" % "|".join(LAYOUT_BUFFERS))
PHYSICAL = re.compile(r"__(fill|tap|decap|diode)")
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.*)\)" \{([-+.eE0-9]+) ([-+.eE0-9]+)\}$')
ACTIVITY_TRAILER = "foreach {objects setter}"
UNIT = re.compile(r"^(g_lane\[\d+\]\.u_\w+|u_\w+)")

# ----------------------------------------------------------------------------
# Units of the breakdown
# ----------------------------------------------------------------------------

UNIT_RULES = [
    (r"^g_lane\[(\d+)\]\.u_lane\.", "lane {0}"),
    (r"^g_lane\[(\d+)\]\.u_peak\.", "picker {0}"),
    (r"^g_lane\[\d+\]\.u_gate_lane\.", "top level"),
    (r"^u_capture\.", "capture"),
    (r"^u_sched\.", "scheduler"),
    (r"^u_xbar\.", "crossbar"),
    (r"^u_wbank\d+\.", "window banks"),
    (r"^u_aperture\.", "aperture"),
    (r"^u_update\.", "update"),
    (r"^u_tbank\d+\.", "table banks"),
    (r"^u_regs\.", "register file"),
    (r"^u_regport\.", "register port"),
    (r"^u_ctrl\.", "control"),
    (r"^u_gate_\w+\.", "top level"),
    (r"^u_reset_\w+\.", "top level"),
    (r"^scan_out_gate_\d+$", "top level"),
    (r"^_\d+_$", "top level"),
    (r"^remap\d+$", "top level"),
]

UNIT_ORDER = ["capture", "scheduler", "crossbar", "window banks"] + \
    [f"lane {index}" for index in range(5)] + [f"picker {index}" for index in range(5)] + \
    ["aperture", "update", "table banks", "register file", "register port", "control",
     "top level", "layout buffers"]

GATE_NAMES = [
    (r"^u_gate_(\w+)\.", "gclk_{0}"),
    (r"^g_lane\[(\d+)\]\.u_gate_lane\.", "gclk_lane[{0}]"),
]
GATE_ORDER = ["gclk_capture", "gclk_xbar", "gclk_wbank"] + \
    [f"gclk_lane[{index}]" for index in range(5)] + ["gclk_aperture", "gclk_update", "gclk_tbank"]

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM", "Z", "dout0", "dout1"}
CLOCK_OUTPUTS = ("X", "Y", "GCLK")
CSV_FIELDS = ["section", "name", "flops", "gate_duty", "flop_duty", "tree_mw", "flops_mw",
              "logic_mw", "buffers_mw", "total_mw"]
GROUPS = ["tree_mw", "flops_mw", "logic_mw", "buffers_mw"]


def fail(message):
    print("power_by_unit: ERROR " + message)
    sys.exit(2)


def unit_of(instance):
    match = UNIT.match(instance)
    if match:
        return re.sub(r"\[\d+\]", "[*]", match.group(1))
    if instance.startswith(LAYOUT_BUFFERS):
        return "layout buffers"
    return "top level"


def place(instance, rules):
    for pattern, unit in rules:
        match = pattern.search(instance)
        if match:
            return unit.format(*match.groups())
    return None


def ordered(names, order):
    known = [name for name in order if name in names]
    return known + sorted(set(names) - set(order))


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_groups(path):
    sequential, clock = set(), set()
    finished = False
    with open(path) as log:
        for number, line in enumerate(log, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "GROUP" and len(words) == 3 and words[1] in ("sequential", "clock"):
                (sequential if words[1] == "sequential" else clock).add(words[2])
            elif words[0] == "CLOCK" and len(words) == 4:
                continue
            elif line.strip() == "SCRIPT FINISHED":
                finished = True
            else:
                fail(f"{path}:{number}: line not understood: {line.strip()[:80]}")
    if not finished:
        fail(f"{path} has no SCRIPT FINISHED line, so the group list may be cut short")
    if not sequential or not clock:
        fail(f"{path} names no sequential or clock instance")
    return sequential, clock


def read_activity(path):
    activity = {}
    trailer = False
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if trailer:
                if line.startswith("set "):
                    fail(f"{path}:{number}: activity line after the file's closing code")
                continue
            if line.startswith(ACTIVITY_TRAILER):
                trailer = True
                continue
            if line.startswith("#"):
                continue
            match = ACTIVITY_LINE.match(line.rstrip("\n"))
            if not match:
                fail(f"{path}:{number}: line not understood: {line.strip()[:80]}")
            try:
                activity[match.group(1).replace("\\", "")] = float(match.group(2))
                float(match.group(3))
            except ValueError:
                fail(f"{path}:{number}: activity is not a number: {line.strip()[:80]}")
    if not activity:
        fail(f"{path} sets no activity")
    return activity


def read_instances(path):
    rows = []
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
                milliwatts = float(fields[total]) * 1e3
            except ValueError:
                fail(f"{path}:{number}: total_w is not a number: {fields[total]}")
            rows.append((fields[0], fields[1], milliwatts))
    if not rows:
        fail(f"{path} has no instance")
    return rows


# Flat netlist of the final layout, as written for the run
STATEMENT_INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|[^\s(]+)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()]*?)\s*\)")
DECLARATION = re.compile(r"^(input|output|inout|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\\\S+|\S+)$")
ASSIGN = re.compile(r"^assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)$")


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def read_netlist(path):
    with open(path) as source:
        text = source.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    cells, pins, inputs, alias = {}, {}, set(), {}
    modules = 0
    for chunk in text.split(";"):
        statement = chunk.strip()
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        if statement.startswith("module "):
            modules += 1
            continue
        declaration = DECLARATION.match(statement)
        if declaration:
            kind, _, high, low, name = declaration.groups()
            if kind == "input":
                name = net_name(name)
                if high is None:
                    inputs.add(name)
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        inputs.add(f"{name}[{bit}]")
            continue
        assign = ASSIGN.match(statement)
        if assign:
            alias[net_name(assign.group(1))] = net_name(assign.group(2))
            continue
        instance = STATEMENT_INSTANCE.match(statement)
        if not instance:
            fail(f"{path}: statement not understood: {' '.join(statement.split())[:80]}")
        cell, name, body = instance.groups()
        name = net_name(name)
        connections = {}
        for pin, value in PIN.findall(body):
            value = value.strip()
            if value.startswith("{"):
                parts = [net_name(part) for part in value[1:-1].split(",") if part.strip()]
                for index, part in enumerate(reversed(parts)):
                    connections[f"{pin}[{index}]"] = part
            elif value:
                connections[pin] = net_name(value)
        cells[name] = cell
        pins[name] = connections
    if modules != 1:
        fail(f"{path} holds {modules} modules where one flat module is expected")
    if not cells:
        fail(f"{path} has no instance")
    return cells, pins, inputs, alias


def resolve(net, alias):
    seen = set()
    while net in alias and net not in seen:
        seen.add(net)
        net = alias[net]
    return net


def is_output(pin):
    return pin.split("[")[0] in OUTPUT_PINS


# ----------------------------------------------------------------------------
# Breakdown by unit and by gate
# ----------------------------------------------------------------------------

def breakdown(args, instances, sequential, clock, activity):
    rules = []
    for text in args.unit:
        if "=" not in text:
            fail(f"--unit {text}: expected PATTERN=UNIT")
        pattern, unit = text.split("=", 1)
        rules.append((re.compile(pattern), unit))
    rules += [(re.compile(pattern), unit) for pattern, unit in UNIT_RULES]

    cells, pins, inputs, alias = read_netlist(args.netlist)
    drivers, loads = {}, collections.defaultdict(list)
    for name, connections in pins.items():
        for pin, net in connections.items():
            net = resolve(net, alias)
            if is_output(pin):
                drivers[net] = name
            else:
                loads[net].append((name, pin))

    if "clk" not in activity or activity["clk"] <= 0:
        fail(f"{args.activity} gives no activity for the clk port")
    clk_density = activity["clk"]

    power = {}
    for name, cell, milliwatts in instances:
        if PHYSICAL.search(cell) or cell.startswith("sky130_sram"):
            continue
        if name not in cells:
            fail(f"{name} of the instance table is not in {args.netlist}")
        power[name] = milliwatts
    for name, cell in cells.items():
        if not (PHYSICAL.search(cell) or cell.startswith("sky130_sram")) and name not in power:
            fail(f"{name} of {args.netlist} is not in the instance table")

    flop_set = {name for name in sequential if name in power}

    # The router's antenna loads hang on clock nets with no output of their
    # own. They are counted as layout buffers, not as cells of the tree.
    dangling = {name for name in clock if name in power
                and not any(pin in pins[name] for pin in CLOCK_OUTPUTS)}
    clock = clock - dangling

    def output_net(name):
        for pin in CLOCK_OUTPUTS:
            if pin in pins[name]:
                return resolve(pins[name][pin], alias)
        fail(f"clock cell {name} ({cells[name]}) has no connected X, Y or GCLK pin")

    def input_net(name):
        for pin in ("CLK", "A"):
            if pin in pins[name]:
                return resolve(pins[name][pin], alias)
        fail(f"clock cell {name} ({cells[name]}) has no connected CLK or A pin")

    def sink_unit(name):
        unit = place(name, rules)
        if unit is None:
            fail(f"clock sink {name} ({cells.get(name)}) cannot be placed in a unit")
        return unit

    # Sinks below every clock cell
    tree = [name for name in clock if name in power]
    below, flops_below = {}, {}

    def sinks_of(name, trail=()):
        if name in below:
            return below[name], flops_below[name]
        if name in trail:
            fail(f"clock cell {name} lies on a loop of the clock tree")
        units, flops = collections.Counter(), collections.Counter()
        for load, _ in loads.get(output_net(name), []):
            # antenna diodes and loads on clock nets load no clock pin
            if PHYSICAL.search(cells.get(load, "")) or load in dangling:
                continue
            if load in clock:
                more, more_flops = sinks_of(load, trail + (name,))
                units.update(more)
                flops.update(more_flops)
            else:
                unit = sink_unit(load)
                units[unit] += 1
                if load in flop_set:
                    flops[unit] += 1
        if not units:
            fail(f"clock cell {name} ({cells[name]}) reaches no sink")
        below[name], flops_below[name] = units, flops
        return units, flops

    tree_mw = collections.Counter()
    for name in tree:
        units, _ = sinks_of(name)
        count = sum(units.values())
        for unit, sinks in units.items():
            tree_mw[unit] += power[name] * sinks / count

    # The first gate below the trunk on the way to each flop
    def is_gate(name):
        return "GCLK" in pins[name]

    roots = [name for name in tree if drivers.get(input_net(name)) not in clock]
    unit_gate, gate_tree, trunk_mw, flop_gate = {}, collections.Counter(), 0.0, {}
    stack = [(name, None) for name in roots]
    visited = set()
    while stack:
        name, gate = stack.pop()
        if name in visited:
            continue
        visited.add(name)
        if gate is None and is_gate(name):
            gate = name
            unit_gate[name] = name
        if gate is None:
            trunk_mw += power[name]
        else:
            gate_tree[gate] += power[name]
        for load, _ in loads.get(output_net(name), []):
            if load in clock:
                stack.append((load, gate))
            elif load in flop_set:
                flop_gate[load] = gate
    missed = [name for name in tree if name not in visited]
    if missed:
        fail(f"{len(missed)} clock cells are not reached from a root of the tree, such as {missed[0]}")

    def density(key):
        value = activity.get(key)
        if value is None:
            fail(f"{args.activity} has no activity for {key}")
        return value

    gate_duty = {gate: density(gate + ".GCLK") / clk_density for gate in unit_gate}
    gate_name = {}
    for gate in unit_gate:
        gate_name[gate] = place(gate, [(re.compile(p), n) for p, n in GATE_NAMES]) or gate

    # Flops, logic and layout buffers by unit
    table = collections.defaultdict(collections.Counter)
    for unit, milliwatts in tree_mw.items():
        table[unit]["tree_mw"] += milliwatts
    buffer_unit = {}

    def buffer_home(name, trail=()):
        if name in buffer_unit:
            return buffer_unit[name]
        if name in trail:
            fail(f"layout buffer {name} lies on a loop of buffers")
        net = None
        for pin, value in pins[name].items():
            if not is_output(pin):
                net = resolve(value, alias)
                break
        # Tie cells that the layout splits off take the unit of their loads
        if net is None:
            homes = collections.Counter()
            nets = [resolve(value, alias) for value in pins[name].values()]
            seen = set()
            while nets:
                for load, pin in loads.get(nets.pop(), []):
                    if load in seen:
                        continue
                    seen.add(load)
                    if LAYOUT_BUFFER_NAME.match(load):
                        nets += [resolve(value, alias) for key, value in pins[load].items()
                                 if is_output(key)]
                    else:
                        homes[place(load, rules)] += 1
            homes.pop(None, None)
            if not homes:
                fail(f"layout buffer {name} has no input and no load in a unit")
            buffer_unit[name] = homes.most_common(1)[0][0]
            return buffer_unit[name]
        driver = drivers.get(net)
        if driver is None:
            if net in inputs:
                unit = "layout buffers"
            else:
                fail(f"layout buffer {name}: net {net} has no driver, so the buffer cannot be placed in a unit")
        elif LAYOUT_BUFFER_NAME.match(driver):
            unit = buffer_home(driver, trail + (name,))
        elif driver in clock:
            unit = "top level"
        else:
            unit = place(driver, rules)
            if unit is None:
                fail(f"layout buffer {name}: driver {driver} cannot be placed in a unit")
        buffer_unit[name] = unit
        return unit

    for name, milliwatts in power.items():
        if name in clock:
            continue
        if name in sequential:
            unit = place(name, rules)
            if unit is None:
                fail(f"flop {name} ({cells[name]}) cannot be placed in a unit")
            duty_flop = density(name + ".CLK") / clk_density
            gate = flop_gate.get(name)
            table[unit]["flops"] += 1
            table[unit]["gate_cycles"] += gate_duty[gate] if gate else duty_flop
            table[unit]["flop_cycles"] += duty_flop
            table[unit]["flops_mw"] += milliwatts
        elif name in dangling:
            table["layout buffers"]["buffers_mw"] += milliwatts
            table["layout buffers"]["buffer_cells"] += 1
        elif LAYOUT_BUFFER_NAME.match(name):
            table[buffer_home(name)]["buffers_mw"] += milliwatts
            table[buffer_home(name)]["buffer_cells"] += 1
        else:
            unit = place(name, rules)
            if unit is None:
                fail(f"instance {name} ({cells[name]}) cannot be placed in a unit")
            table[unit]["logic_mw"] += milliwatts

    rows = []
    for unit in ordered(table, UNIT_ORDER):
        entry = table[unit]
        flops = entry["flops"]
        rows.append({
            "section": "unit", "name": unit, "flops": flops,
            "gate_duty": entry["gate_cycles"] / flops if flops else 0.0,
            "flop_duty": entry["flop_cycles"] / flops if flops else 0.0,
            **{group: entry[group] for group in GROUPS},
            "total_mw": sum(entry[group] for group in GROUPS)})

    gate_flops = collections.Counter(gate for gate in flop_gate.values() if gate)
    gate_flop_cycles = collections.Counter()
    for flop, gate in flop_gate.items():
        gate_flop_cycles[gate] += density(flop + ".CLK") / clk_density
    by_name = {gate_name[gate]: gate for gate in unit_gate}
    for name in ordered(by_name, GATE_ORDER):
        gate = by_name[name]
        flops = gate_flops[gate]
        rows.append({
            "section": "gate", "name": name, "flops": flops, "gate_duty": gate_duty[gate],
            "flop_duty": gate_flop_cycles[gate] / flops if flops else 0.0,
            "tree_mw": gate_tree[gate], "flops_mw": 0.0, "logic_mw": 0.0, "buffers_mw": 0.0,
            "total_mw": gate_tree[gate]})
    inferred = sum(1 for name in tree if is_gate(name) and name not in unit_gate)
    ungated = sum(1 for gate in flop_gate.values() if gate is None)
    rows.append({"section": "gate", "name": "trunk", "flops": ungated,
                 "gate_duty": 1.0, "flop_duty": 0.0, "tree_mw": trunk_mw, "flops_mw": 0.0,
                 "logic_mw": 0.0, "buffers_mw": 0.0, "total_mw": trunk_mw})
    missing = [name for name in GATE_ORDER if name not in by_name]
    if missing:
        fail(f"no unit gate drives {', '.join(missing)}")
    return rows, inferred, len(buffer_unit)


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def print_breakdown(rows, inferred, buffers):
    print()
    print("Power by unit and group, mW")
    print(f"{'Unit':16s} {'Flops':>6s} {'Gate duty':>9s} {'Flop duty':>9s} {'Tree':>7s} "
          f"{'Flops':>7s} {'Logic':>7s} {'Buffers':>7s} {'Total':>7s}")
    units = [row for row in rows if row["section"] == "unit"]
    for row in units:
        print(f"{row['name']:16s} {row['flops']:6d} {row['gate_duty']:9.3f} {row['flop_duty']:9.3f} "
              f"{row['tree_mw']:7.2f} {row['flops_mw']:7.2f} {row['logic_mw']:7.2f} "
              f"{row['buffers_mw']:7.2f} {row['total_mw']:7.2f}")
    totals = {group: sum(row[group] for row in units) for group in GROUPS + ["total_mw"]}
    print(f"{'Total':16s} {sum(row['flops'] for row in units):6d} {'':9s} {'':9s} "
          f"{totals['tree_mw']:7.2f} {totals['flops_mw']:7.2f} {totals['logic_mw']:7.2f} "
          f"{totals['buffers_mw']:7.2f} {totals['total_mw']:7.2f}")

    print()
    print("Gated clocks, tree power below each gate with the gate, mW")
    print(f"{'Gated clock':16s} {'Flops':>6s} {'Duty':>9s} {'Flop duty':>9s} {'Tree':>7s}")
    for row in rows:
        if row["section"] == "gate":
            print(f"{row['name']:16s} {row['flops']:6d} {row['gate_duty']:9.3f} "
                  f"{row['flop_duty']:9.3f} {row['tree_mw']:7.2f}")
    print(f"power_by_unit: {inferred} clock gates below the unit gates, "
          f"{buffers} layout buffers placed by the nets they drive")


def write_csv(path, rows):
    folder = os.path.dirname(path)
    if folder:
        os.makedirs(folder, exist_ok=True)
    with open(path, "w", newline="") as target:
        writer = csv.DictWriter(target, fieldnames=CSV_FIELDS, lineterminator="\n")
        writer.writeheader()
        for row in rows:
            writer.writerow({key: (f"{value:.6f}" if isinstance(value, float) else value)
                             for key, value in row.items()})


def read_csv(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    rows = {}
    with open(path) as source:
        reader = csv.reader(source)
        header = next(reader, None)
        if header != CSV_FIELDS:
            fail(f"{path}: first line is not the breakdown's header")
        for number, fields in enumerate(reader, 2):
            if len(fields) != len(CSV_FIELDS) or fields[0] not in ("unit", "gate"):
                fail(f"{path}:{number}: line not understood: {','.join(fields)[:80]}")
            row = dict(zip(CSV_FIELDS, fields))
            try:
                row["flops"] = int(row["flops"])
                for key in CSV_FIELDS[3:]:
                    row[key] = float(row[key])
            except ValueError:
                fail(f"{path}:{number}: a figure is not a number: {','.join(fields)[:80]}")
            rows[(row["section"], row["name"])] = row
    if not any(section == "unit" for section, _ in rows):
        fail(f"{path} holds no unit")
    return rows


def compare(before_path, after_path, csv_path):
    before, after = read_csv(before_path), read_csv(after_path)
    empty = {"flops": 0, "gate_duty": 0.0, "flop_duty": 0.0,
             **{key: 0.0 for key in GROUPS + ["total_mw"]}}
    result = []
    print("Difference by unit and group, after less before, mW")
    print(f"{'Unit':16s} {'Flops':>6s} {'Flop duty':>9s} {'Tree':>7s} {'Flops':>7s} "
          f"{'Logic':>7s} {'Buffers':>7s} {'Before':>7s} {'After':>7s} {'Change':>7s}")
    for section in ("unit", "gate"):
        names = {name for kind, name in list(before) + list(after) if kind == section}
        order = UNIT_ORDER if section == "unit" else GATE_ORDER + ["trunk"]
        if section == "gate":
            print()
            print(f"{'Gated clock':16s} {'Flops':>6s} {'Duty':>9s} {'Tree':>7s} "
                  f"{'Before':>7s} {'After':>7s}")
        totals = collections.Counter()
        for name in ordered(names, order):
            old = before.get((section, name), empty)
            new = after.get((section, name), empty)
            delta = {"section": section, "name": name, "flops": new["flops"] - old["flops"],
                     "gate_duty": new["gate_duty"] - old["gate_duty"],
                     "flop_duty": new["flop_duty"] - old["flop_duty"],
                     **{key: new[key] - old[key] for key in GROUPS + ["total_mw"]}}
            result.append(delta)
            if section == "unit":
                for key in GROUPS + ["flops"]:
                    totals[key] += delta[key]
                totals["before"] += old["total_mw"]
                totals["after"] += new["total_mw"]
                print(f"{name:16s} {delta['flops']:+6d} {delta['flop_duty']:+9.3f} "
                      f"{delta['tree_mw']:+7.2f} {delta['flops_mw']:+7.2f} {delta['logic_mw']:+7.2f} "
                      f"{delta['buffers_mw']:+7.2f} {old['total_mw']:7.2f} {new['total_mw']:7.2f} "
                      f"{delta['total_mw']:+7.2f}")
            else:
                print(f"{name:16s} {delta['flops']:+6d} {delta['gate_duty']:+9.3f} "
                      f"{delta['tree_mw']:+7.2f} {old['tree_mw']:7.2f} {new['tree_mw']:7.2f}")
        if section == "unit":
            print(f"{'Total':16s} {int(totals['flops']):+6d} {'':9s} {totals['tree_mw']:+7.2f} "
                  f"{totals['flops_mw']:+7.2f} {totals['logic_mw']:+7.2f} {totals['buffers_mw']:+7.2f} "
                  f"{totals['before']:7.2f} {totals['after']:7.2f} "
                  f"{totals['after'] - totals['before']:+7.2f}")
    if csv_path:
        write_csv(csv_path, result)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power-dir", help="power folder of a sign-off run")
    parser.add_argument("--activity", help="activity file of the same run")
    parser.add_argument("--netlist", help="flat netlist of the same run (default: its layout/final.v)")
    parser.add_argument("--clock-mhz", type=float, default=100.0)
    parser.add_argument("--unit", action="append", default=[], metavar="PATTERN=UNIT",
                        help="extra naming rule, tried before the base's")
    parser.add_argument("--csv", help="write the breakdown, or the difference, to this file")
    parser.add_argument("--compare", nargs=2, metavar=("BEFORE", "AFTER"),
                        help="difference of two breakdowns written with --csv")
    args = parser.parse_args()

    if args.compare:
        compare(args.compare[0], args.compare[1], args.csv)
        return
    if not args.power_dir or not args.activity:
        fail("--power-dir and --activity are needed, or --compare")
    if not args.netlist:
        args.netlist = os.path.join(os.path.dirname(os.path.abspath(args.power_dir)), "layout", "final.v")

    table = os.path.join(args.power_dir, "instances.tsv")
    groups = os.path.join(args.power_dir, "clocks.log")
    for path in (table, groups, args.activity, args.netlist):
        if not os.path.isfile(path):
            fail(f"{path} is missing")

    # Groups as sign-off took them
    sequential, clock = read_groups(groups)
    activity = read_activity(args.activity)
    instances = read_instances(table)

    # Instances by unit
    flops = collections.Counter()
    clock_cycles = collections.Counter()
    flop_mw = collections.Counter()
    logic_mw = collections.Counter()
    logic_cells = collections.Counter()
    tree_mw = 0.0
    missing = 0
    for name, cell, milliwatts in instances:
        if PHYSICAL.search(cell) or cell.startswith("sky130_sram"):
            continue
        if name in clock:
            tree_mw += milliwatts
        elif name in sequential:
            unit = unit_of(name)
            density = activity.get(name + ".CLK")
            if density is None:
                missing += 1
                continue
            flops[unit] += 1
            clock_cycles[unit] += density / 2.0
            flop_mw[unit] += milliwatts
        else:
            unit = unit_of(name)
            logic_cells[unit] += 1
            logic_mw[unit] += milliwatts
    if missing:
        fail(f"{missing} flops have no clock activity in {args.activity}")

    # Report
    rate = args.clock_mhz * 1e6
    print(f"{'Unit':24s} {'Flops':>6s} {'Clock duty':>10s} {'Flops mW':>9s} {'fJ/cycle':>9s} "
          f"{'Cells':>6s} {'Logic mW':>9s}")
    shown = [unit for unit in set(flops) | set(logic_cells) if flops[unit] or logic_mw[unit] >= 0.01]
    for unit in sorted(shown, key=lambda u: -(flop_mw[u] + logic_mw[u])):
        duty = clock_cycles[unit] / flops[unit] / rate if flops[unit] else 0.0
        energy = flop_mw[unit] * 1e-3 / clock_cycles[unit] * 1e15 if clock_cycles[unit] else 0.0
        print(f"{unit:24s} {flops[unit]:6d} {duty:10.3f} {flop_mw[unit]:9.2f} {energy:9.1f} "
              f"{logic_cells[unit]:6d} {logic_mw[unit]:9.2f}")

    cycles = sum(clock_cycles.values())
    print(f"power_by_unit: {sum(flops.values())} flops, mean clock duty "
          f"{cycles / sum(flops.values()) / rate:.3f}, {cycles:.4g} flop clock cycles per second")
    print(f"power_by_unit: flops {sum(flop_mw.values()):.2f} mW, "
          f"{sum(flop_mw.values()) * 1e-3 / cycles * 1e15:.1f} fJ per clocked flop cycle")
    print(f"power_by_unit: clock tree {tree_mw:.2f} mW, "
          f"{tree_mw * 1e-3 / cycles * 1e15:.1f} fJ per clocked flop cycle")
    print(f"power_by_unit: logic {sum(logic_mw.values()):.2f} mW, of which layout buffers "
          f"{logic_mw['layout buffers']:.2f} mW in {logic_cells['layout buffers']} cells")

    # By unit and group
    rows, inferred, buffers = breakdown(args, instances, sequential, clock, activity)
    print_breakdown(rows, inferred, buffers)
    if args.csv:
        write_csv(args.csv, rows)

    # The two readings must agree
    units = [row for row in rows if row["section"] == "unit"]
    checks = [("clock tree", tree_mw, sum(row["tree_mw"] for row in units)),
              ("flops", sum(flop_mw.values()), sum(row["flops_mw"] for row in units)),
              ("logic", sum(logic_mw.values()),
               sum(row["logic_mw"] + row["buffers_mw"] for row in units))]
    for group, whole, split in checks:
        if abs(whole - split) > 0.005:
            fail(f"{group} is {whole:.3f} mW in all but {split:.3f} mW over the units")


if __name__ == "__main__":
    main()
