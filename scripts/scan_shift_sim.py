#!/usr/bin/env python3
# ============================================================================
# scan_shift_sim.py : scan shift simulation of the final netlist
# ============================================================================

import argparse
import fnmatch
import os
import re
import shlex
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
BENCH = os.path.join(HERE, "scan_shift_sim.sv")

INSTANCE = re.compile(r"^\s*(sky130_fd_sc_hd__\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)


def fail(message, code=2):
    print("scan_shift: ERROR " + message)
    sys.exit(code)


def plain_name(name):
    """Instance name without Verilog or database escapes."""
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Chains and their depth
# ----------------------------------------------------------------------------

def read_chains(path):
    chains = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 4:
                fail(f"{path}:{number}: expected chain, position, clock and flop")
            chain, position = int(fields[0]), int(fields[1])
            chains.setdefault(chain, []).append((position, plain_name(fields[3])))
    for chain, flops in chains.items():
        flops.sort()
        if [position for position, _ in flops] != list(range(len(flops))):
            fail(f"{path}: positions of chain {chain} are not 0 to {len(flops) - 1}")
    return {chain: [name for _, name in flops] for chain, flops in chains.items()}


def read_flops(path):
    """Master and clock edge of every flop in the netlist."""
    with open(path) as text:
        netlist = text.read()
    flops = {}
    for match in INSTANCE.finditer(netlist):
        master, name, pins = match.groups()
        if ".SCD(" not in pins:
            continue
        flops[plain_name(name)] = ".CLK_N(" in pins
    return flops


# A falling-edge flop takes its bit half a cycle after the rising edge, so a
# chain that holds both kinds, falling first, is one cycle shorter than its
# length at the scan output.
def depth_of(names, flops, chain):
    missing = [name for name in names if name not in flops]
    if missing:
        fail(f"chain {chain}: {len(missing)} flops are not scan flops of the netlist, "
             f"first {missing[0]}")
    falling = sum(1 for name in names if flops[name])
    depth = len(names)
    if 0 < falling < depth:
        depth -= 1
    return depth


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain, position, clock and flop a line")
    parser.add_argument("--sram-model", required=True)
    parser.add_argument("--cell-models", required=True, help="folder of the kit's Verilog models")
    parser.add_argument("--sim", required=True, help="simulator command")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--all-scan-flops", action="store_true",
                        help="every scan flop of the netlist must be in a chain")
    parser.add_argument("--except", dest="excepted", action="append", default=[],
                        help="name pattern of scan flops that may stay out of the chains")
    args = parser.parse_args()

    for path in (args.netlist, args.chains, args.sram_model, BENCH):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    cell_files = [os.path.join(args.cell_models, name)
                  for name in ("primitives.v", "sky130_fd_sc_hd.v")]
    for path in cell_files:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    os.makedirs(args.out, exist_ok=True)

    chains = read_chains(args.chains)
    flops = read_flops(args.netlist)
    count = max(chains) + 1
    if sorted(chains) != list(range(count)):
        fail(f"{args.chains} lacks some of chains 0 to {count - 1}")

    # Chain completeness
    if args.all_scan_flops:
        chained = {name for names in chains.values() for name in names}
        outside = sorted(name for name in flops if name not in chained)
        excepted = [name for name in outside
                    if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.excepted)]
        unchained = [name for name in outside if name not in excepted]
        print(f"scan_shift: {len(flops)} scan flops in the netlist, {len(chained)} in the chains, "
              f"{len(excepted)} left out by {' '.join(args.excepted) or 'no pattern'}")
        if unchained:
            print(f"scan_shift: FAIL {len(unchained)} scan flops of the netlist are in no chain, "
                  f"first {unchained[0]}")
            sys.exit(1)

    depth_file = os.path.join(args.out, "depths.txt")
    with open(depth_file, "w") as text:
        for chain in range(count):
            text.write(f"{chain} {depth_of(chains[chain], flops, chain)}\n")

    # The SRAM model reports every access unless told otherwise, and scan
    # shifting reaches its control pins.
    sram_copy = os.path.join(args.out, os.path.basename(args.sram_model))
    with open(args.sram_model) as source, open(sram_copy, "w") as target:
        model, found = re.subn(r"parameter\s+VERBOSE\s*=\s*1", "parameter VERBOSE = 0", source.read())
        if found != 1:
            fail(f"{args.sram_model}: no VERBOSE parameter to turn off")
        target.write(model)

    # Cells switch one time step after their clock, so that the tree's
    # buffers, which take none, deliver every edge before any flop output
    # moves.
    command = shlex.split(args.sim) + [
        "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-nospecify",
        *cell_files, sram_copy, args.netlist, BENCH,
        "--top", "scan_shift_tb", "-G", f"CHAINS={count}",
        f"+chains={depth_file}",
    ]
    log_file = os.path.join(args.out, "scan_shift.log")
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {args.timeout} s")
    except OSError as error:
        fail(f"simulator cannot start: {error}")
    with open(log_file, "w") as log:
        log.write(" ".join(command) + "\n" + result.stdout + result.stderr)

    for line in result.stdout.splitlines():
        if line.startswith("scan_shift:"):
            print(line)
    passed = f"scan_shift: all {count} chains shift" in result.stdout
    if result.returncode != 0 or not passed:
        print(f"scan_shift: FAIL (simulator exit {result.returncode}), see {log_file}")
        sys.exit(1)
    print(f"scan_shift: PASS, {sum(len(names) for names in chains.values())} flops in {count} chains")


# An unexpected error exits with 2, as an unreadable input does, and not
# with the 1 of a failed check.
if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail(f"{type(error).__name__}: {error}")
