#!/usr/bin/env python3
# ============================================================================
# run.py : power grid comparison on a layout with one strap moved
# ============================================================================

import argparse
import os
import re
import subprocess
import sys

# The first met4 shape of the grid is moved up by one row.
ROW = 2720
SEGMENT = re.compile(r"^(\s*NEW met4 \S+ \+ SHAPE STRIPE \(\s*-?\d+\s+)(-?\d+)(\s*\).*)$")


def move_strap(text):
    lines = text.split("\n")
    inside = False
    for index, line in enumerate(lines):
        if line.startswith("SPECIALNETS"):
            inside = True
            continue
        if line.startswith("END SPECIALNETS"):
            break
        match = SEGMENT.match(line) if inside else None
        if match:
            lines[index] = match.group(1) + str(int(match.group(2)) + ROW) + match.group(3)
            return "\n".join(lines), line.strip()
    return None, None


def run(command, def_file):
    command = list(command)
    command[command.index("--eco-def") + 1] = def_file
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if "--eco-def" not in command:
        print("FAIL  the check command has no --eco-def")
        sys.exit(2)
    os.makedirs(args.out, exist_ok=True)

    code, output = run(command, args.def_file)
    if code != 0:
        print(output)
        print(f"FAIL  the ECO layout does not pass (exit {code}), so the case proves nothing")
        sys.exit(1)
    print("PASS  ECO layout passes")

    with open(args.def_file) as text:
        damaged, segment = move_strap(text.read())
    if damaged is None:
        print("FAIL  no met4 shape found in the DEF's special nets")
        sys.exit(1)
    moved_def = os.path.join(args.out, "moved_strap.def")
    with open(moved_def, "w") as text:
        text.write(damaged)

    code, output = run(command, moved_def)
    if code == 1 and re.search(r"^special_nets: FAIL", output, re.M):
        print(f"PASS  moved_strap: the check fails on {segment} moved by one row as it must")
        sys.exit(0)
    print(output)
    print(f"FAIL  moved_strap: exit {code} without a grid failure")
    sys.exit(1)


if __name__ == "__main__":
    main()
