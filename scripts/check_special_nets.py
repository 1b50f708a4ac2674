#!/usr/bin/env python3
# ============================================================================
# check_special_nets.py : power grid of the ECO against the base
# ============================================================================

import argparse
import collections
import sys


def fail(message):
    print("special_nets: ERROR " + message)
    sys.exit(2)


# ----------------------------------------------------------------------------
# DEF special nets
# ----------------------------------------------------------------------------

# Each statement is kept whole with the net it belongs to, so that a wire
# that changes nets shows as a difference too.
def read_special_nets(path):
    statements = collections.Counter()
    nets = set()
    inside = False
    net = None
    with open(path) as text:
        for line in text:
            if not inside:
                if line.startswith("SPECIALNETS"):
                    inside = True
                continue
            if line.startswith("END SPECIALNETS"):
                return nets, statements
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "-" and len(fields) > 1:
                net = fields[1]
                nets.add(net)
            if net is None:
                fail(f"{path}: special wiring before any net")
            statements[(net, " ".join(fields))] += 1
    fail(f"{path} has no complete SPECIALNETS section")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--eco-def", required=True)
    args = parser.parse_args()

    try:
        base_nets, base = read_special_nets(args.base_def)
        eco_nets, eco = read_special_nets(args.eco_def)
    except OSError as error:
        fail(str(error))
    if not base:
        fail(f"{args.base_def} has no special wiring")

    lost = base - eco
    new = eco - base
    print(f"special_nets: {len(base_nets)} nets and {sum(base.values())} lines in the base, "
          f"{len(eco_nets)} nets and {sum(eco.values())} lines in the ECO")
    if base_nets != eco_nets:
        print(f"special_nets: FAIL the nets differ: base {sorted(base_nets)}, ECO {sorted(eco_nets)}")
    for title, difference in (("only in the base", lost), ("only in the ECO", new)):
        for (net, statement), count in sorted(difference.items())[:5]:
            print(f"special_nets: {title}: {net}: {statement}" + (f" (x{count})" if count > 1 else ""))
    if lost or new or base_nets != eco_nets:
        print(f"special_nets: {sum(lost.values())} lines only in the base, {sum(new.values())} only in the ECO")
        print("special_nets: FAIL")
        sys.exit(1)
    print("special_nets: PASS")


if __name__ == "__main__":
    main()
