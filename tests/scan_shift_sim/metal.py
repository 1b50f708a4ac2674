#!/usr/bin/env python3
# ============================================================================
# metal.py : scan shift with the added flop left out
# ============================================================================

import argparse
import os
import re
import subprocess
import sys


def plain_name(name):
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def read_table(path):
    entries = []
    with open(path) as text:
        for line in text:
            fields = line.split()
            if len(fields) == 4:
                entries.append((int(fields[0]), int(fields[1]), fields[2], fields[3]))
    return entries


def instance_text(netlist, name):
    start = netlist.find("\\" + name + " ")
    if start < 0:
        match = re.search(rf"\b{re.escape(name)}\s*\(", netlist)
        start = match.start() if match else -1
    if start < 0:
        return None, None
    return start, netlist.index(");", start)


def pin_net(text, pin):
    match = re.search(rf"\.{pin}\(\s*([^)]*?)\s*\)", text)
    return match.group(1) if match else None


# ----------------------------------------------------------------------------
# Damaged copies
# ----------------------------------------------------------------------------

# The follower's scan data goes back to the preceding flop's output, so the
# chain skips the added flop while the table still lists it.
def bypass(netlist, entries, flop):
    chain, position = flop[0], flop[1]
    names = {(entry[0], entry[1]): plain_name(entry[3]) for entry in entries}
    if (chain, position - 1) not in names or (chain, position + 1) not in names:
        return None
    spans = [instance_text(netlist, names[(chain, position + offset)]) for offset in (-1, 0, 1)]
    if any(start is None for start, _ in spans):
        return None
    before, added, follower = (netlist[start:end] for start, end in spans)
    before_q = pin_net(before, "Q")
    added_q = pin_net(added, "Q")
    if not before_q or not added_q or pin_net(follower, "SCD") != added_q:
        return None
    start, end = spans[2]
    # An escaped name ends at white space, so one is kept before the bracket.
    follower, count = re.subn(rf"\.SCD\(\s*{re.escape(added_q)}\s*\)", lambda _: f".SCD({before_q} )",
                              follower)
    if count != 1:
        return None
    return netlist[:start] + follower + netlist[end:]


def drop_flop(entries, flop):
    chain, position = flop[0], flop[1]
    lines = []
    for line_chain, line_position, clock, name in entries:
        if (line_chain, line_position) == (chain, position):
            continue
        if line_chain == chain and line_position > position:
            line_position -= 1
        lines.append(f"{line_chain} {line_position} {clock} {name}\n")
    return "".join(lines)


def run(command, netlist, chains, out):
    command = list(command)
    command[command.index("--netlist") + 1] = netlist
    command[command.index("--chains") + 1] = chains
    result = subprocess.run(command + ["--out", out], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--flop", required=True, help="register name of the added flop")
    parser.add_argument("--out", required=True)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    for option in ("--netlist", "--chains", "--all-scan-flops"):
        if option not in command:
            print(f"FAIL  the simulation command has no {option}")
            sys.exit(2)
    os.makedirs(args.out, exist_ok=True)

    code, output = run(command, args.netlist, args.chains, os.path.join(args.out, "clean"))
    if code != 0:
        print(output)
        print(f"FAIL  the clean netlist does not shift (exit {code}), so the cases prove nothing")
        sys.exit(1)
    print("PASS  clean netlist shifts")

    entries = read_table(args.chains)
    found = [entry for entry in entries if plain_name(entry[3]).split("$")[0] == args.flop]
    if len(found) != 1:
        print(f"FAIL  {args.flop} is {len(found)} times in {args.chains}, not once")
        sys.exit(1)
    flop = found[0]
    name = plain_name(flop[3])
    failed = 0

    # Added flop left out of its chain in the netlist
    with open(args.netlist) as text:
        damaged = bypass(text.read(), entries, flop)
    if damaged is None:
        print(f"FAIL  bypass: {name} has no chained neighbours to join in the netlist")
        failed = 1
    else:
        bypass_netlist = os.path.join(args.out, "bypass.v")
        with open(bypass_netlist, "w") as text:
            text.write(damaged)
        code, output = run(command, bypass_netlist, args.chains, os.path.join(args.out, "bypass"))
        if code == 1 and re.search(rf"^scan_shift: FAIL chain {flop[0]} ", output, re.M):
            print(f"PASS  bypass: chain {flop[0]} fails without {name} as it must")
        else:
            print(output)
            print(f"FAIL  bypass: exit {code} without a failure of chain {flop[0]}")
            failed = 1

    # Added flop left out of the chain table
    table = os.path.join(args.out, "chains_without_flop.txt")
    with open(table, "w") as text:
        text.write(drop_flop(entries, flop))
    code, output = run(command, args.netlist, table, os.path.join(args.out, "table"))
    message = rf"^scan_shift: FAIL 1 scan flops of the netlist are in no chain, first {re.escape(name)}$"
    if code == 1 and re.search(message, output, re.M):
        print(f"PASS  table: a chain table without {name} fails as it must")
    else:
        print(output)
        print(f"FAIL  table: exit {code} without {name} named as left out")
        failed = 1
    sys.exit(failed)


if __name__ == "__main__":
    main()
