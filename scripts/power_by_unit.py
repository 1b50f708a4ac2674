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
                  "antbuf", "antload", "wire")
PHYSICAL = re.compile(r"__(fill|tap|decap|diode)")
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
UNIT = re.compile(r"^(g_lane\[\d+\]\.u_\w+|u_\w+)")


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power-dir", required=True, help="power folder of a sign-off run")
    parser.add_argument("--activity", required=True, help="activity file of the same run")
    parser.add_argument("--clock-mhz", type=float, default=100.0)
    args = parser.parse_args()

    table = os.path.join(args.power_dir, "instances.tsv")
    groups = os.path.join(args.power_dir, "clocks.log")
    for path in (table, groups, args.activity):
        if not os.path.isfile(path):
            fail(f"{path} is missing")

    # Groups as sign-off took them
    sequential, clock = set(), set()
    with open(groups) as log:
        for line in log:
            words = line.split()
            if len(words) == 3 and words[0] == "GROUP":
                (sequential if words[1] == "sequential" else clock).add(words[2])
    if not sequential or not clock:
        fail(f"{groups} names no sequential or clock instance")

    activity = {}
    with open(args.activity) as source:
        for line in source:
            match = ACTIVITY.match(line)
            if match:
                activity[match.group(1).replace("\\", "")] = float(match.group(2))
    if not activity:
        fail(f"{args.activity} sets no activity")

    # Instances by unit
    flops = collections.Counter()
    clock_cycles = collections.Counter()
    flop_mw = collections.Counter()
    logic_mw = collections.Counter()
    logic_cells = collections.Counter()
    tree_mw = 0.0
    missing = 0
    rows = 0
    with open(table) as source:
        for row in csv.DictReader(source, delimiter="\t"):
            rows += 1
            name, cell, milliwatts = row["instance"], row["cell"], float(row["total_w"]) * 1e3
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
    if rows == 0:
        fail(f"{table} has no instance")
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


if __name__ == "__main__":
    main()
