#!/usr/bin/env python3
# ============================================================================
# check_sram_ties.py : tied SRAM inputs driven directly by tie cells
# ============================================================================

import argparse
import collections
import re
import sys

SHOWN = 20
TRACE_LIMIT = 100

DEF_COUNT = re.compile(r"^(COMPONENTS|NETS)\s+(\d+)\s*;")
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+([^\s+;]\S*)(.*);\s*$", re.S)
DEF_PLACEMENT = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
DEF_CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
DEF_UNITS = re.compile(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;")


def fail(message):
    print("sram_ties: ERROR " + message)
    sys.exit(2)


def plain(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# LEF classes and pins
# ----------------------------------------------------------------------------

def read_lef(path, masters):
    name = None
    pin = None
    with open(path) as text:
        for line in text:
            fields = line.replace(";", " ").split()
            if not fields:
                continue
            if fields[0] == "MACRO" and len(fields) > 1:
                name = fields[1]
                masters[name] = {"class": "", "inputs": set(), "outputs": set()}
                pin = None
            elif name is None:
                continue
            elif fields[0] == "CLASS" and pin is None and len(fields) > 1:
                masters[name]["class"] = fields[1]
            elif fields[0] == "PIN" and len(fields) > 1:
                pin = {"name": fields[1], "direction": "", "use": "SIGNAL"}
            elif pin is not None and fields[0] == "DIRECTION" and len(fields) > 1:
                pin["direction"] = fields[1]
            elif pin is not None and fields[0] == "USE" and len(fields) > 1:
                pin["use"] = fields[1]
            elif fields[0] == "END" and len(fields) > 1:
                if pin is not None and fields[1] == pin["name"]:
                    if pin["use"] not in ("POWER", "GROUND"):
                        if pin["direction"] == "INPUT":
                            masters[name]["inputs"].add(pin["name"])
                        elif pin["direction"] == "OUTPUT":
                            masters[name]["outputs"].add(pin["name"])
                    pin = None
                elif fields[1] == name:
                    name = None


# A tie cell has outputs and no signal input. A buffer or an inverter has
# one of each and passes a constant on.
def kind_of(master):
    if master["class"] == "BLOCK":
        return "macro"
    if master["outputs"] and not master["inputs"]:
        return "tie"
    if len(master["inputs"]) == 1 and len(master["outputs"]) == 1:
        return "buffer"
    return "logic"


# ----------------------------------------------------------------------------
# DEF components and nets
# ----------------------------------------------------------------------------

def statements(lines, path, section):
    current, start = [], 0
    for number, line in lines:
        stripped = line.strip()
        if stripped.startswith("END " + section):
            if current:
                fail(f"{path}:{start}: {section} statement without its closing semicolon")
            return
        if not stripped or stripped.startswith("#"):
            continue
        if not current:
            if not stripped.startswith("- "):
                fail(f"{path}:{number}: unparsed line in {section}: {stripped[:80]}")
            start = number
        current.append(stripped)
        if stripped.endswith(";"):
            yield start, " ".join(current)
            current = []
    fail(f"{path} ends inside {section}")


def read_def(path):
    design = {"units": None, "components": {}, "nets": {}}
    seen = set()
    with open(path) as handle:
        lines = enumerate(handle, 1)
        for number, line in lines:
            units = DEF_UNITS.match(line)
            if units:
                design["units"] = int(units.group(1))
            match = DEF_COUNT.match(line)
            if not match:
                continue
            section, count = match.group(1), int(match.group(2))
            seen.add(section)
            if section == "COMPONENTS":
                for start, statement in statements(lines, path, section):
                    parsed = DEF_COMPONENT.match(statement)
                    if not parsed:
                        fail(f"{path}:{start}: unparsed component: {statement[:80]}")
                    place = DEF_PLACEMENT.search(parsed.group(3))
                    location = (int(place.group(1)), int(place.group(2))) if place else None
                    design["components"][plain(parsed.group(1))] = (parsed.group(2), location)
                got = len(design["components"])
            else:
                for start, statement in statements(lines, path, section):
                    head = re.split(r"\s\+\s", statement, maxsplit=1)[0].rstrip(" ;")
                    name = re.match(r"-\s+(\S+)", head)
                    rest = DEF_CONNECTION.sub("", head[name.end():]) if name else head
                    if not name or rest.strip():
                        fail(f"{path}:{start}: unparsed net: {statement[:80]}")
                    pins = [(plain(inst), pin) for inst, pin in DEF_CONNECTION.findall(head)]
                    design["nets"][plain(name.group(1))] = pins
                got = len(design["nets"])
            if got != count:
                fail(f"{path}: {section} declares {count} entries, {got} read")
    for section in ("COMPONENTS", "NETS"):
        if section not in seen:
            fail(f"{path} has no {section} section")
    if design["units"] is None:
        fail(f"{path} has no UNITS DISTANCE MICRONS line")
    return design


# ----------------------------------------------------------------------------
# Drivers
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, design, masters):
        self.components = design["components"]
        self.masters = masters
        self.net_of = {}
        self.driver = {}
        for net, pins in design["nets"].items():
            for inst, pin in pins:
                self.net_of[(inst, pin)] = net
                if inst == "PIN":
                    self.driver.setdefault(net, ("PIN", pin))
                    continue
                if pin in self.master(inst)["outputs"]:
                    self.driver[net] = (inst, pin)

    def master(self, inst):
        if inst not in self.components:
            fail(f"a net connects {inst}, which is not a component")
        name = self.components[inst][0]
        if name not in self.masters:
            fail(f"no LEF for {name} ({inst})")
        return self.masters[name]

    def kind(self, inst):
        return "port" if inst == "PIN" else kind_of(self.master(inst))

    def source(self, net):
        """Drivers from the net up through buffers and inverters, nearest first."""
        chain = []
        while net in self.driver and len(chain) < TRACE_LIMIT:
            inst, pin = self.driver[net]
            chain.append((inst, pin))
            if self.kind(inst) != "buffer":
                break
            (input_pin,) = self.master(inst)["inputs"]
            net = self.net_of.get((inst, input_pin))
        return chain


def describe(netlist, inst, pin):
    if inst == "PIN":
        return f"port {pin}"
    return f"{inst} {pin} ({netlist.components[inst][0]})"


def main():
    parser = argparse.ArgumentParser(description="Tied SRAM inputs must be driven by a tie cell, "
                                                 "not by a buffer or an inverter.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    masters = {}
    try:
        for path in args.lef:
            read_lef(path, masters)
        design = read_def(args.def_file)
    except OSError as error:
        fail(str(error))
    netlist = Netlist(design, masters)
    units = design["units"]

    srams = sorted(name for name in netlist.components if netlist.kind(name) == "macro")
    if not srams:
        fail(f"{args.def_file} has no SRAM instance")

    # ------------------------------------------------------------------------
    # Tied inputs
    # ------------------------------------------------------------------------

    errors = []
    tied = 0
    for sram in srams:
        ties = collections.Counter()
        for pin in sorted(netlist.master(sram)["inputs"]):
            net = netlist.net_of.get((sram, pin))
            if net is None:
                continue
            chain = netlist.source(net)
            if not chain or netlist.kind(chain[-1][0]) != "tie":
                continue
            tied += 1
            first, last = chain[0], chain[-1]
            if len(chain) > 1:
                stages = len(chain) - 1
                errors.append(f"{sram} {pin} is driven by {describe(netlist, *first)}, "
                              f"{stages} {'stage' if stages == 1 else 'stages'} below the tie "
                              f"{describe(netlist, *last)}")
            else:
                ties[first[0]] += 1
        for tie, count in sorted(ties.items()):
            location = netlist.components[tie][1]
            place = (f"at ({location[0] / units:.2f}, {location[1] / units:.2f})"
                     if location else "unplaced")
            print(f"sram_ties: {sram} {count} tied inputs from {tie} {place}")

    # ------------------------------------------------------------------------
    # Summary
    # ------------------------------------------------------------------------

    print(f"sram_ties: {len(srams)} SRAMs, {tied} tied inputs, {len(errors)} driven through "
          f"buffers or inverters")
    for message in errors[:SHOWN]:
        print("sram_ties: FAIL " + message)
    if len(errors) > SHOWN:
        print(f"sram_ties: FAIL and {len(errors) - SHOWN} more")
    if errors:
        print("sram_ties: FAIL")
        sys.exit(1)
    print("sram_ties: PASS")


# An unexpected error exits with 2, as an unreadable input does, and not
# with the 1 of a failed check.
if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail(f"{type(error).__name__}: {error}")
