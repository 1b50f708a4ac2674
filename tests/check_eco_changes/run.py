#!/usr/bin/env python3
# ============================================================================
# run.py : ECO change count on a layout with too many cells moved
# ============================================================================

import argparse
import os
import re
import subprocess
import sys

# One standard cell in twenty is moved by one site, which is 5% of the
# cells and over the 4% limit whatever the ECO itself changed.
STRIDE = 20
SITE = 460
LEFT_OUT = re.compile(r"__(fill|tapvpwrvgnd|decap|lpflow_decap|diode)\w*_\d+$")
COMPONENT = re.compile(r"^(\s*-\s+\S+\s+(sky130_fd_sc_hd__\w+)\s.*\+\s+PLACED\s+\(\s*)(-?\d+)(\s+-?\d+\s*\).*)$")


def move_cells(text):
    lines = text.split("\n")
    inside = False
    seen = 0
    moved = 0
    for index, line in enumerate(lines):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not inside:
            continue
        match = COMPONENT.match(line)
        if not match or LEFT_OUT.search(match.group(2)):
            continue
        seen += 1
        if seen % STRIDE == 0:
            lines[index] = match.group(1) + str(int(match.group(3)) + SITE) + match.group(4)
            moved += 1
    return "\n".join(lines), moved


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
        damaged, moved = move_cells(text.read())
    if moved == 0:
        print("FAIL  no standard cell found to move in the DEF")
        sys.exit(1)
    moved_def = os.path.join(args.out, "moved_cells.def")
    with open(moved_def, "w") as text:
        text.write(damaged)

    code, output = run(command, moved_def)
    if code == 1 and re.search(r"^eco_changes: FAIL", output, re.M):
        print(f"PASS  moved_cells: the check fails on {moved} cells moved by one site as it must")
        sys.exit(0)
    print(output)
    print(f"FAIL  moved_cells: exit {code} without a count failure")
    sys.exit(1)


if __name__ == "__main__":
    main()
