#!/usr/bin/env python3
# ============================================================================
# run.py : spare cell check on four damaged layouts
# ============================================================================

import argparse
import os
import re
import subprocess
import sys

TIE_NET = re.compile(r"^    - (spare_g(\d{2})_lo) ")
NET_HEAD = re.compile(r"^    - (\S+) ")


def sections(lines):
    found = {}
    for index, line in enumerate(lines):
        for title in ("COMPONENTS", "NETS"):
            if line.startswith(title + " "):
                found[title] = [index, None]
            elif line.startswith("END " + title) and title in found:
                found[title][1] = index
    return found


# The pin is taken out of the first tie net, wherever its line breaks.
def drop_pin(lines, first, last, net, pin):
    start = next(index for index in range(first, last) if lines[index].startswith(f"    - {net} "))
    index = start
    while True:
        if pin in lines[index]:
            lines[index] = re.sub(re.escape(pin) + r" ?", "", lines[index], count=1)
            return True
        if lines[index].rstrip().endswith(";") or index == last:
            return False
        index += 1


def add_pin(lines, first, last, net, pin):
    for index in range(first, last):
        if lines[index].startswith(f"    - {net} "):
            lines[index] = lines[index].replace(f"- {net} ", f"- {net} {pin} ", 1)
            return True
    return False


# ----------------------------------------------------------------------------
# Damaged copies
# ----------------------------------------------------------------------------

def damage(text):
    lines = text.split("\n")
    found = sections(lines)
    if "COMPONENTS" not in found or "NETS" not in found or None in found["NETS"]:
        return None
    net_first, net_last = found["NETS"]
    group = None
    design_net = None
    clock_net = None
    net = None
    for index in range(net_first + 1, net_last):
        match = TIE_NET.match(lines[index])
        if match and group is None:
            group = match.group(2)
        head = NET_HEAD.match(lines[index])
        if head:
            net = head.group(1)
            if design_net is None and not net.startswith("spare_"):
                design_net = net
        if clock_net is None and net.startswith("clknet_") and "+ USE CLOCK" in lines[index]:
            clock_net = net
    if group is None or design_net is None or clock_net is None:
        return None
    prefix = f"spare_g{group}"
    tie = f"{prefix}_lo"
    cases = {}

    floating = list(lines)
    if drop_pin(floating, net_first, net_last, tie, f"( {prefix}_nand0 A )"):
        cases["floating_input"] = (floating, rf"^spares: FAIL {prefix}_nand0 A is floating$")

    driving = list(lines)
    if add_pin(driving, net_first, net_last, design_net, f"( {prefix}_buf0 X )"):
        cases["driving_output"] = (driving, rf"^spares: FAIL {prefix}_buf0 X drives net {re.escape(design_net)}$")

    clocked = list(lines)
    if drop_pin(clocked, net_first, net_last, tie, f"( {prefix}_dff0 CLK )") \
            and add_pin(clocked, net_first, net_last, clock_net, f"( {prefix}_dff0 CLK )"):
        cases["clocked_flop"] = (clocked, rf"^spares: FAIL {prefix}_dff0 CLK is on {clock_net}, not tied")

    # The mux leaves the components and the tie net, and the count drops.
    missing = list(lines)
    component_first, component_last = found["COMPONENTS"]
    removed = False
    for index in range(component_first, component_last):
        if missing[index].startswith(f"    - {prefix}_mux0 "):
            missing[index] = None
            count = int(missing[component_first].split()[1])
            missing[component_first] = f"COMPONENTS {count - 1} ;"
            removed = True
            break
    for pin in ("A0", "A1", "S"):
        removed = removed and drop_pin(missing, net_first, net_last, tie, f"( {prefix}_mux0 {pin} )")
    if removed:
        cases["missing_cell"] = ([line for line in missing if line is not None],
                                 rf"^spares: FAIL group {group} lacks mux0$")
    return cases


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
    if "--def" not in command:
        print("FAIL  the check command has no --def")
        sys.exit(2)
    os.makedirs(args.out, exist_ok=True)

    code, output = run(command, args.def_file)
    if code != 0:
        print(output)
        print(f"FAIL  the spares layout does not pass (exit {code}), so the cases prove nothing")
        sys.exit(1)
    print("PASS  spares layout passes")

    with open(args.def_file) as text:
        cases = damage(text.read())
    expected = ("floating_input", "driving_output", "clocked_flop", "missing_cell")
    if cases is None or sorted(cases) != sorted(expected):
        print("FAIL  the DEF lacks a tie net, a design net or a clock net to damage")
        sys.exit(1)

    failed = 0
    for name in expected:
        lines, message = cases[name]
        damaged_def = os.path.join(args.out, name + ".def")
        with open(damaged_def, "w") as text:
            text.write("\n".join(lines))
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
