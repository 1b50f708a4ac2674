#!/usr/bin/env python3
# ============================================================================
# check_spares.py : spare cell groups, their ties and open outputs
# ============================================================================

import argparse
import collections
import re
import sys

GROUP_CELLS = {
    "dff0":  "sky130_fd_sc_hd__sdfrtp_1",
    "dff1":  "sky130_fd_sc_hd__sdfrtp_1",
    "nand0": "sky130_fd_sc_hd__nand2_1",
    "nand1": "sky130_fd_sc_hd__nand2_1",
    "nor0":  "sky130_fd_sc_hd__nor2_1",
    "nor1":  "sky130_fd_sc_hd__nor2_1",
    "aoi0":  "sky130_fd_sc_hd__a21oi_1",
    "oai0":  "sky130_fd_sc_hd__o21ai_1",
    "mux0":  "sky130_fd_sc_hd__mux2_1",
    "inv0":  "sky130_fd_sc_hd__inv_1",
    "inv1":  "sky130_fd_sc_hd__inv_1",
    "buf0":  "sky130_fd_sc_hd__buf_8",
    "dly0":  "sky130_fd_sc_hd__dlygate4sd3_1",
    "tie":   "sky130_fd_sc_hd__conb_1",
}
TIE_ROLE = "tie"
TIE_PIN = "LO"
SPARE_PREFIX = "spare_"
SPARE_NAME = re.compile(r"^spare_g(\d{2})_(\w+)$")
SHOWN = 20

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);\s*$", re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+))?")


def fail(message):
    print("spares: ERROR " + message)
    sys.exit(2)


def plain_name(name):
    return name.replace("\\", "")


def tie_net_name(group):
    return f"spare_g{group}_lo"


# ----------------------------------------------------------------------------
# LEF sizes and pins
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
                masters[name] = {"area": None, "pins": {}}
                pin = None
            elif not name:
                continue
            elif fields[0] == "SIZE" and len(fields) >= 4 and pin is None:
                masters[name]["area"] = float(fields[1]) * float(fields[3])
            elif fields[0] == "PIN" and len(fields) > 1:
                pin = fields[1]
                masters[name]["pins"][pin] = {"direction": "", "use": "SIGNAL"}
            elif pin and fields[0] == "DIRECTION" and len(fields) > 1:
                masters[name]["pins"][pin]["direction"] = fields[1].rstrip(";")
            elif pin and fields[0] == "USE" and len(fields) > 1:
                masters[name]["pins"][pin]["use"] = fields[1].rstrip(";")
            elif fields[0] == "END" and len(fields) > 1:
                if fields[1] == pin:
                    pin = None
                elif fields[1] == name:
                    name = None


def signal_pins(master, masters):
    pins = masters[master]["pins"]
    inputs = sorted(pin for pin, info in pins.items()
                    if info["use"] not in ("POWER", "GROUND") and info["direction"] == "INPUT")
    outputs = sorted(pin for pin, info in pins.items()
                     if info["use"] not in ("POWER", "GROUND") and info["direction"] != "INPUT")
    return inputs, outputs


# ----------------------------------------------------------------------------
# DEF components and nets
# ----------------------------------------------------------------------------

def read_components(path):
    components = {}
    inside = False
    pending = ""
    with open(path) as text:
        for line in text:
            if not inside:
                if line.startswith("COMPONENTS"):
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                return components
            pending += line
            if ";" not in line:
                continue
            match = COMPONENT.match(pending)
            pending = ""
            if not match:
                fail(f"{path}: unparsed component line {line.strip()}")
            name, master, rest = match.groups()
            place = PLACEMENT.search(rest)
            placed = bool(place and place.group(2) is not None)
            components[plain_name(name)] = (master, placed)
    fail(f"{path} has no complete COMPONENTS section")


# Only the pin lists are read. A statement runs to its semicolon, and its
# pins come before the first keyword.
def read_net_pins(path):
    nets = {}
    inside = False
    name = None
    listing = False
    with open(path) as text:
        for line in text:
            if not inside:
                if line.startswith("NETS"):
                    inside = True
                continue
            if line.startswith("END NETS"):
                if name is not None:
                    fail(f"{path}: net {name} has no closing semicolon")
                return nets
            fields = line.split()
            if not fields:
                continue
            if name is None:
                if fields[0] != "-" or len(fields) < 2:
                    fail(f"{path}: unparsed net line {line.strip()}")
                name = plain_name(fields[1])
                nets[name] = []
                fields = fields[2:]
                listing = True
            if listing:
                index = 0
                while index < len(fields):
                    field = fields[index]
                    if field == "(":
                        close = fields.index(")", index) if ")" in fields[index:] else -1
                        if close < index + 3:
                            fail(f"{path}: unparsed pin of net {name}: {line.strip()}")
                        nets[name].append((plain_name(fields[index + 1]), fields[index + 2]))
                        index = close + 1
                    elif field in ("+", ";"):
                        listing = False
                        break
                    else:
                        fail(f"{path}: unparsed pin of net {name}: {line.strip()}")
            if line.rstrip().endswith(";"):
                name = None
                listing = False
    fail(f"{path} has no complete NETS section")


# ----------------------------------------------------------------------------
# Group plan
# ----------------------------------------------------------------------------

def read_plan(path):
    rows = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 6:
                fail(f"{path}:{number}: expected group, region, point, cell and master")
            rows.append((fields[0], fields[1], fields[4], fields[5]))
    if not rows:
        fail(f"{path} lists no spare cell")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--plan", help="group table of the spare placement")
    args = parser.parse_args()

    masters = {}
    try:
        for path in args.lef:
            read_lef(path, masters)
        components = read_components(args.def_file)
        nets = read_net_pins(args.def_file)
        plan = read_plan(args.plan) if args.plan else None
    except OSError as error:
        fail(str(error))
    for master in set(GROUP_CELLS.values()):
        if master not in masters or masters[master]["area"] is None:
            fail(f"no LEF size for {master}")

    errors = []

    # ------------------------------------------------------------------------
    # Groups and masters
    # ------------------------------------------------------------------------

    groups = collections.defaultdict(dict)
    for name, (master, placed) in components.items():
        if not name.startswith(SPARE_PREFIX):
            continue
        match = SPARE_NAME.match(name)
        if not match or match.group(2) not in GROUP_CELLS:
            errors.append(f"{name} is not named spare_gNN_<role> with a role of the group")
            continue
        group, role = match.groups()
        groups[group][role] = name
        if master != GROUP_CELLS[role]:
            errors.append(f"{name} is {master}, not {GROUP_CELLS[role]}")
        if not placed:
            errors.append(f"{name} is not placed")
    if not groups:
        fail(f"{args.def_file} has no spare cell")
    for group, cells in sorted(groups.items()):
        missing = [role for role in GROUP_CELLS if role not in cells]
        if missing:
            errors.append(f"group {group} lacks {', '.join(missing)}")

    # ------------------------------------------------------------------------
    # Ties and open outputs
    # ------------------------------------------------------------------------

    pin_net = {}
    for net, pins in nets.items():
        for pin in pins:
            pin_net.setdefault(pin, []).append(net)

    for group, cells in sorted(groups.items()):
        tie_net = tie_net_name(group)
        tie_cell = cells.get(TIE_ROLE)
        if tie_cell:
            driven = pin_net.get((tie_cell, TIE_PIN), [])
            if driven != [tie_net]:
                errors.append(f"{tie_cell} {TIE_PIN} is on {', '.join(driven) or 'no net'}, "
                              f"not {tie_net}")
        if tie_net in nets:
            for instance, pin in nets[tie_net]:
                if instance == "PIN":
                    errors.append(f"{tie_net} joins port {pin}")
                elif (instance, pin) == (tie_cell, TIE_PIN):
                    continue
                elif instance not in cells.values():
                    errors.append(f"{tie_net} reaches {instance} {pin}, which is not of group {group}")
                else:
                    master = components[instance][0]
                    if masters.get(master, {}).get("pins", {}).get(pin, {}).get("direction") != "INPUT":
                        errors.append(f"{tie_net} has another driver: {instance} {pin}")
        else:
            errors.append(f"group {group} has no tie net {tie_net}")

        for role, instance in sorted(cells.items()):
            master = components[instance][0]
            if master not in masters:
                errors.append(f"no LEF for {master} of {instance}")
                continue
            inputs, outputs = signal_pins(master, masters)
            for pin in inputs:
                on = pin_net.get((instance, pin), [])
                if not on:
                    errors.append(f"{instance} {pin} is floating")
                elif on != [tie_net]:
                    if pin == "CLK":
                        errors.append(f"{instance} CLK is on {', '.join(on)}, not tied to {tie_net}")
                    else:
                        errors.append(f"{instance} {pin} is on {', '.join(on)}, not {tie_net}")
            for pin in outputs:
                if role == TIE_ROLE and pin == TIE_PIN:
                    continue
                for net in pin_net.get((instance, pin), []):
                    errors.append(f"{instance} {pin} drives net {net}")

    # A spare on a net of the design, by any pin.
    for net, pins in nets.items():
        spares = [instance for instance, _ in pins if instance.startswith(SPARE_PREFIX)]
        if not spares:
            continue
        others = [instance if instance != "PIN" else f"port {pin}"
                  for instance, pin in pins if not instance.startswith(SPARE_PREFIX)]
        if others:
            errors.append(f"net {net} joins {spares[0]} to {others[0]}, which is not a spare")

    # ------------------------------------------------------------------------
    # Plan
    # ------------------------------------------------------------------------

    regions = {}
    if plan is not None:
        planned = set()
        for group, region, cell, master in plan:
            regions[group] = region
            planned.add(cell)
            if cell not in components:
                errors.append(f"planned cell {cell} is not in the DEF")
            elif components[cell][0] != master:
                errors.append(f"planned cell {cell} is {components[cell][0]} in the DEF, not {master}")
        unplanned = sorted(name for cells in groups.values() for name in cells.values()
                           if name not in planned)
        if unplanned:
            errors.append(f"{len(unplanned)} spare cells are not in the plan, first {unplanned[0]}")

    # ------------------------------------------------------------------------
    # Summary
    # ------------------------------------------------------------------------

    cells = [name for members in groups.values() for name in members.values()]
    area = sum(masters[components[name][0]]["area"] for name in cells
               if components[name][0] in masters)
    print(f"spares: {len(groups)} groups, {len(cells)} cells, {area:.1f} um2")
    if regions:
        count = collections.Counter(regions.values())
        print("spares: groups by region: " + ", ".join(f"{region} {count[region]}"
                                                      for region in sorted(count)))
    for message in errors[:SHOWN]:
        print("spares: FAIL " + message)
    if len(errors) > SHOWN:
        print(f"spares: FAIL and {len(errors) - SHOWN} more")
    if errors:
        print("spares: FAIL")
        sys.exit(1)
    print("spares: PASS")


# An unexpected error exits with 2, as an unreadable input does, and not
# with the 1 of a failed check.
if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail(f"{type(error).__name__}: {error}")
