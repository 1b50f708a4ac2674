#!/usr/bin/env python3
# ============================================================================
# check_eco_changes.py : standard cells changed between base and ECO
# ============================================================================

import argparse
import re
import sys

LIMIT_PCT = 4.0

# Only cells that carry logic or a clock are counted, in the base and in the
# ECO alike. Fill, well taps, decap, antenna diodes and the SRAMs are left
# out, and diodes that the ECO adds are listed on their own.
LEFT_OUT_CLASSES = {"BLOCK", "CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL",
                    "PAD", "ENDCAP", "COVER", "RING"}
DECAP_MASTER = re.compile(r"__(lpflow_)?decap\w*_\d+$")
DIODE_CLASS = "CORE ANTENNACELL"

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);\s*$", re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+))?")


def fail(message):
    print("eco_changes: ERROR " + message)
    sys.exit(2)


# ----------------------------------------------------------------------------
# LEF classes
# ----------------------------------------------------------------------------

def read_lef_classes(path, classes):
    name = None
    with open(path) as text:
        for line in text:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO" and len(fields) > 1:
                name = fields[1]
                classes[name] = ""
            elif name and fields[0] == "CLASS":
                classes[name] = " ".join(fields[1:]).rstrip(" ;").strip()
            elif name and fields[0] == "END" and len(fields) > 1 and fields[1] == name:
                name = None


# ----------------------------------------------------------------------------
# DEF components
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
                continue
            name, master, rest = match.groups()
            place = PLACEMENT.search(rest)
            location = None
            if place and place.group(2) is not None:
                location = (int(place.group(2)), int(place.group(3)), place.group(4))
            components[name.replace("\\", "")] = (master, location)
    fail(f"{path} has no complete COMPONENTS section")


def counted(master, classes):
    if master not in classes:
        fail(f"no LEF class for {master}")
    return classes[master] not in LEFT_OUT_CLASSES and not DECAP_MASTER.search(master)


def place_text(location):
    if location is None:
        return "-"
    return f"{location[0]} {location[1]} {location[2]}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--eco-def", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="percent of the base's cells")
    parser.add_argument("--report", help="file for the list of changed instances")
    args = parser.parse_args()

    classes = {}
    for path in args.lef:
        try:
            read_lef_classes(path, classes)
        except OSError as error:
            fail(str(error))
    try:
        base = read_components(args.base_def)
        eco = read_components(args.eco_def)
    except OSError as error:
        fail(str(error))

    # ------------------------------------------------------------------------
    # Comparison
    # ------------------------------------------------------------------------

    base_cells = [name for name, (master, _) in base.items() if counted(master, classes)]
    if not base_cells:
        fail(f"{args.base_def} has no standard cells")

    rows = []
    changed = set()
    diodes = 0
    for name, (master, location) in eco.items():
        if name not in base:
            if classes.get(master) == DIODE_CLASS:
                rows.append(("diode", name, "-", master, "-", place_text(location)))
                diodes += 1
            elif counted(master, classes):
                rows.append(("added", name, "-", master, "-", place_text(location)))
                changed.add(name)
            continue
        base_master, base_location = base[name]
        if not counted(base_master, classes) and not counted(master, classes):
            continue
        if master != base_master:
            rows.append(("resized", name, base_master, master,
                         place_text(base_location), place_text(location)))
            changed.add(name)
        if location != base_location:
            rows.append(("moved", name, base_master, master,
                         place_text(base_location), place_text(location)))
            changed.add(name)
    for name in base_cells:
        if name not in eco:
            master, location = base[name]
            rows.append(("removed", name, master, "-", place_text(location), "-"))
            changed.add(name)

    count = {kind: sum(1 for row in rows if row[0] == kind)
             for kind in ("added", "resized", "moved", "removed", "diode")}
    share = 100.0 * len(changed) / len(base_cells)
    summary = [
        f"eco_changes: {len(base_cells)} standard cells in the base "
        "(fill, well taps, decap, antenna diodes and SRAMs left out)",
        f"eco_changes: {count['added']} added, {count['resized']} resized, "
        f"{count['moved']} moved, {count['removed']} removed",
        f"eco_changes: {len(changed)} cells changed, {share:.3f}% of the base (limit {args.limit}%)",
        f"eco_changes: {diodes} antenna diodes added, not counted",
    ]

    # ------------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------------

    if args.report:
        order = {"added": 0, "resized": 1, "moved": 2, "removed": 3, "diode": 4}
        with open(args.report, "w") as report:
            for line in summary:
                report.write("# " + line + "\n")
            report.write("# class\tinstance\tbase master\tmaster\tbase place\tplace\n")
            for row in sorted(rows, key=lambda row: (order[row[0]], row[1])):
                report.write("\t".join(row) + "\n")

    for line in summary:
        print(line)
    if share > args.limit:
        print("eco_changes: FAIL")
        sys.exit(1)
    print("eco_changes: PASS")


if __name__ == "__main__":
    main()
