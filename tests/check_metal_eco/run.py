#!/usr/bin/env python3
# ============================================================================
# run.py : metal change comparison on four damaged layouts
# ============================================================================

import argparse
import os
import re
import subprocess
import sys

SITE = 460
ROW = 2720
COMPONENT = re.compile(r"^(\s*-\s+)(\S+)(\s+)(sky130_\w+)(\s.*\+\s+PLACED\s+\(\s*)(-?\d+)(\s+)(-?\d+)(\s*\)\s*)(\S+)(.*)$")
LEFT_OUT = re.compile(r"__(fill|tapvpwrvgnd|decap|lpflow_decap|diode)\w*_\d+$")
RESIZABLE = re.compile(r"^(sky130_fd_sc_hd__(?:inv|buf))_1$")
STRIPE = re.compile(r"^(\s*NEW met4 \S+ \+ SHAPE STRIPE \(\s*-?\d+\s+)(-?\d+)(\s*\).*)$")


def plain_name(name):
    return name.replace("\\", "")


def section(lines, title):
    first = next((index for index, line in enumerate(lines) if line.startswith(title + " ")), None)
    if first is None:
        return None, None
    last = next((index for index in range(first, len(lines)) if lines[index].startswith("END " + title)), None)
    return first, last


def spare_places(path):
    places = {}
    with open(path) as text:
        inside = False
        for line in text:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match and match.group(2).startswith("spare_"):
                    places[(match.group(4), match.group(6), match.group(8), match.group(10))] = match.group(2)
    return places


# ----------------------------------------------------------------------------
# Damaged copies
# ----------------------------------------------------------------------------

# The used spare is found by its master and place in the start, and its old
# name is put back in the components and in every pin of the nets. The flop
# is taken if it is among them.
def rename_back(lines, places):
    first, last = section(lines, "COMPONENTS")
    pairs = []
    for index in range(first + 1, last):
        match = COMPONENT.match(lines[index])
        if not match:
            continue
        key = (match.group(4), match.group(6), match.group(8), match.group(10))
        if key in places and places[key] != match.group(2):
            pairs.append((not key[0].endswith("sdfrtp_1"), index, match.group(2), places[key]))
    if not pairs:
        return None
    _, index, used, spare = min(pairs)
    lines[index] = lines[index].replace(f"- {used} ", f"- {spare} ", 1)
    first, last = section(lines, "NETS")
    for index in range(first + 1, last):
        if f"( {used} " in lines[index]:
            lines[index] = lines[index].replace(f"( {used} ", f"( {spare} ")
    return rf"^metal_eco: FAIL {re.escape(spare)} is used \(.*\) but keeps its spare name$"


def move_cell(lines):
    first, last = section(lines, "COMPONENTS")
    for index in range(first + 1, last):
        match = COMPONENT.match(lines[index])
        if match and not LEFT_OUT.search(match.group(4)) and not match.group(2).startswith("spare_"):
            parts = list(match.groups())
            parts[5] = str(int(parts[5]) + SITE)
            lines[index] = "".join(parts)
            return rf"^metal_eco: FAIL {re.escape(plain_name(match.group(2)))} moved: "
    return None


def change_master(lines):
    first, last = section(lines, "COMPONENTS")
    for index in range(first + 1, last):
        match = COMPONENT.match(lines[index])
        resizable = RESIZABLE.match(match.group(4)) if match else None
        if resizable and not match.group(2).startswith("spare_"):
            lines[index] = lines[index].replace(f" {match.group(4)} ", f" {resizable.group(1)}_2 ", 1)
            return rf"^metal_eco: FAIL {re.escape(plain_name(match.group(2)))} changed master: "
    return None


def move_stripe(lines):
    first, last = section(lines, "SPECIALNETS")
    for index in range(first + 1, last):
        match = STRIPE.match(lines[index])
        if match:
            lines[index] = match.group(1) + str(int(match.group(2)) + ROW) + match.group(3)
            return r"^metal_eco: FAIL special wiring differs: 1 lines only in the start, 1 only in the change$"
    return None


def run(command, def_file):
    command = list(command)
    command[command.index("--def") + 1] = def_file
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if "--def" not in command or "--start-def" not in command:
        print("FAIL  the check command lacks --def or --start-def")
        sys.exit(2)
    os.makedirs(args.out, exist_ok=True)

    code, output = run(command, args.def_file)
    if code != 0:
        print(output)
        print(f"FAIL  the changed layout does not pass (exit {code}), so the cases prove nothing")
        sys.exit(1)
    print("PASS  changed layout passes")

    places = spare_places(command[command.index("--start-def") + 1])
    with open(args.def_file) as text:
        lines = text.read().split("\n")
    for title in ("COMPONENTS", "NETS", "SPECIALNETS"):
        if None in section(lines, title):
            print(f"FAIL  the DEF has no complete {title} section")
            sys.exit(1)

    failed = 0
    for name, damage in (("spare_name_back", lambda copy: rename_back(copy, places)),
                         ("moved_cell", move_cell), ("changed_master", change_master),
                         ("moved_stripe", move_stripe)):
        copy = list(lines)
        message = damage(copy)
        if message is None:
            print(f"FAIL  {name}: nothing found in the DEF to damage")
            failed = 1
            continue
        damaged_def = os.path.join(args.out, name + ".def")
        with open(damaged_def, "w") as text:
            text.write("\n".join(copy))
        code, output = run(command, damaged_def)
        if code == 1 and re.search(message, output, re.M):
            print(f"PASS  {name}: the check fails as it must")
        else:
            print(output)
            print(f"FAIL  {name}: exit {code} without a line matching {message}")
            failed = 1
    sys.exit(failed)


if __name__ == "__main__":
    main()
