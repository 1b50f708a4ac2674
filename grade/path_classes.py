#!/usr/bin/env python3
# ============================================================================
# path_classes.py : setup endpoints grouped by unit and register
# ============================================================================
"""Summarize a report of grade/path_classes.tcl by unit and by register."""

import argparse
import collections
import re
import sys


def register(pin):
    name = re.sub(r"\$.*$", "", pin)
    name = re.sub(r"/[A-Za-z0-9_]+$", "", name)
    return re.sub(r"\[\d+\]", "[]", name)


def unit(name):
    parts = name.split(".")
    return ".".join(parts[:2]) if parts[0].startswith("g_") else parts[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--registers", type=int, default=3)
    arguments = parser.parse_args()

    rows = []
    with open(arguments.report) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"path_classes: unparsed line: {line.rstrip()}")
            rows.append((float(fields[0]), fields[1], fields[2]))
    if not rows:
        sys.exit("path_classes: the report holds no endpoint")

    units = collections.defaultdict(list)
    for slack, end, start in rows:
        units[unit(register(end))].append((slack, register(end), register(start)))

    print(f"{'unit':<24} {'endpoints':>9} {'worst':>8}  worst registers (from)")
    for name, items in sorted(units.items(), key=lambda item: min(item[1])[0]):
        items.sort()
        print(f"{name:<24} {len(items):>9} {items[0][0]:>8.3f}")
        seen = set()
        for slack, end, start in items:
            if end in seen:
                continue
            seen.add(end)
            print(f"{'':<24} {'':>9} {slack:>8.3f}  {end} (from {start})")
            if len(seen) == arguments.registers:
                break
    print(f"{'all':<24} {len(rows):>9} {min(rows)[0]:>8.3f}")


if __name__ == "__main__":
    main()
