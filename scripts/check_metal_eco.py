#!/usr/bin/env python3
# ============================================================================
# check_metal_eco.py : metal-only change against its start layout
# ============================================================================

import argparse
import collections
import hashlib
import re
import sys

SPARE_PREFIX = "spare_"
SPARE_NAME = re.compile(r"^spare_g(\d{2})_\w+$")
SHOWN = 20

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);\s*$", re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+))?")

ROUTING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
NET_KEYWORDS = {"USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "PATTERN", "ESTCAP", "ORIGINAL", "FREQUENCY"}


def fail(message):
    print("metal_eco: ERROR " + message)
    sys.exit(2)


def plain_name(name):
    return name.replace("\\", "")


def place_text(location):
    if location is None:
        return "-"
    return f"{location[0]} {location[1]} {location[2]}"


def tie_net_name(name):
    match = SPARE_NAME.match(name)
    return f"spare_g{match.group(1)}_lo" if match else None


# ----------------------------------------------------------------------------
# LEF pins
# ----------------------------------------------------------------------------

def read_lef_inputs(path, inputs):
    name = None
    pin = None
    with open(path) as text:
        for line in text:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO" and len(fields) > 1:
                name = fields[1]
                inputs[name] = set()
                pin = None
            elif not name:
                continue
            elif fields[0] == "PIN" and len(fields) > 1:
                pin = fields[1]
            elif pin and fields[0] == "DIRECTION" and fields[1].rstrip(";") == "INPUT":
                inputs[name].add(pin)
            elif pin and fields[0] == "USE" and fields[1].rstrip(";") in ("POWER", "GROUND"):
                inputs[name].discard(pin)
            elif fields[0] == "END" and len(fields) > 1:
                if fields[1] == pin:
                    pin = None
                elif fields[1] == name:
                    name = None


# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------

class Layout:
    def __init__(self, path):
        self.path = path
        self.microns = 1000
        self.components = {}
        self.nets = {}
        self.special = collections.Counter()
        self.special_nets = set()

    def unparsed(self, what, line):
        fail(f"{self.path}: unparsed {what}: {line.strip()[:120]}")

    def read(self):
        sections = set()
        handlers = {"COMPONENTS": self.component_line, "NETS": self.net_line,
                    "SPECIALNETS": self.special_line}
        handler = None
        with open(self.path) as text:
            for line in text:
                if handler is None:
                    fields = line.split()
                    if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        self.microns = int(fields[3])
                    elif fields and fields[0] in handlers:
                        handler = handlers[fields[0]]
                        section = fields[0]
                        self.pending = ""
                        self.net = None
                    continue
                if line.startswith("END " + section):
                    if self.pending or self.net is not None:
                        self.unparsed(f"end of {section}", line)
                    sections.add(section)
                    handler = None
                    continue
                handler(line)
        for section in handlers:
            if section not in sections:
                fail(f"{self.path} has no complete {section} section")

    # ------------------------------------------------------------------------
    # Components
    # ------------------------------------------------------------------------

    def component_line(self, line):
        self.pending += line
        if ";" not in line:
            return
        match = COMPONENT.match(self.pending)
        self.pending = ""
        if not match:
            self.unparsed("component", line)
        name, master, rest = match.groups()
        place = PLACEMENT.search(rest)
        location = None
        if place and place.group(2) is not None:
            location = (int(place.group(2)), int(place.group(3)), place.group(4))
        self.components[plain_name(name)] = (master, location)

    # ------------------------------------------------------------------------
    # Special nets
    # ------------------------------------------------------------------------

    # Each statement is kept whole with its net, so that a wire that changes
    # nets shows as a difference too.
    def special_line(self, line):
        fields = line.split()
        if not fields:
            return
        if fields[0] == "-" and len(fields) > 1:
            self.net = fields[1]
            self.special_nets.add(self.net)
        if self.net is None:
            self.unparsed("special wiring before any net", line)
        self.special[(self.net, " ".join(fields))] += 1
        if line.rstrip().endswith(";"):
            self.net = None

    # ------------------------------------------------------------------------
    # Nets
    # ------------------------------------------------------------------------

    # Pins come first, then keywords. Wire is the length between successive
    # points of a path, by layer. Vias and patches add none.
    def net_line(self, line):
        fields = line.split()
        if not fields:
            return
        if self.net is None:
            if fields[0] != "-" or len(fields) < 2:
                self.unparsed("net", line)
            self.net = plain_name(fields[1])
            self.pins = set()
            self.wire = collections.Counter()
            self.digest = hashlib.sha1()
            self.state = "pins"
            self.layer = None
            self.last = None
            self.after_via = False
            self.skip = 0
            fields = fields[2:]
        index = 0
        count = len(fields)
        while index < count:
            field = fields[index]
            if self.skip:
                self.skip -= 1
                index += 1
                continue
            if field == ";":
                self.finish_net()
                index += 1
                continue
            if field == "+":
                if index + 1 >= count:
                    self.unparsed(f"keyword of net {self.net}", line)
                keyword = fields[index + 1]
                if keyword in ROUTING:
                    self.state = "layer"
                    index += 2
                    continue
                if keyword in NET_KEYWORDS:
                    self.state = "keywords"
                    self.skip = 1
                    index += 2
                    continue
                self.unparsed(f"keyword {keyword} of net {self.net}", line)
            if self.state == "pins":
                if field != "(" or index + 3 >= count or fields[index + 3] != ")":
                    self.unparsed(f"pin of net {self.net}", line)
                self.pins.add((plain_name(fields[index + 1]), fields[index + 2]))
                index += 4
                continue
            if self.state == "keywords":
                self.unparsed(f"net {self.net}", line)
            self.digest.update(field.encode())
            if self.state == "layer":
                self.layer = field
                self.last = None
                self.after_via = False
                self.state = "path"
            elif field == "NEW":
                self.state = "layer"
            elif field == "(":
                close = index + 3 if index + 3 < count and fields[index + 3] == ")" else index + 4
                if close >= count or fields[close] != ")":
                    self.unparsed(f"point of net {self.net}", line)
                self.point(fields[index + 1], fields[index + 2], line)
                self.digest.update(" ".join(fields[index + 1:close]).encode())
                index = close
            elif field == "RECT":
                if index + 6 >= count or fields[index + 1] != "(" or fields[index + 6] != ")":
                    self.unparsed(f"patch of net {self.net}", line)
                self.digest.update(" ".join(fields[index + 2:index + 6]).encode())
                index += 6
            elif field == "VIRTUAL":
                self.last = None
            elif field == "TAPER":
                pass
            elif field in ("TAPERRULE", "STYLE", "MASK"):
                self.skip = 1
            else:
                self.after_via = True
            index += 1

    def point(self, x_text, y_text, line):
        if self.after_via:
            self.unparsed(f"path that goes on past a via in net {self.net}", line)
        if self.last is None:
            if "*" in (x_text, y_text):
                self.unparsed(f"first point of a path in net {self.net}", line)
            self.last = (int(x_text), int(y_text))
            return
        x = self.last[0] if x_text == "*" else int(x_text)
        y = self.last[1] if y_text == "*" else int(y_text)
        self.wire[self.layer] += abs(x - self.last[0]) + abs(y - self.last[1])
        self.last = (x, y)

    def finish_net(self):
        self.nets[self.net] = (frozenset(self.pins), self.wire, self.digest.hexdigest())
        self.net = None


# ----------------------------------------------------------------------------
# Reporting
# ----------------------------------------------------------------------------

def microns(counter, scale):
    return {layer: value / scale for layer, value in counter.items()}


def layer_text(wire, layers):
    return ", ".join(f"{layer} {wire.get(layer, 0.0):.1f}" for layer in layers)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    inputs = {}
    start = Layout(args.start_def)
    change = Layout(args.def_file)
    try:
        for path in args.lef:
            read_lef_inputs(path, inputs)
        start.read()
        change.read()
    except OSError as error:
        fail(str(error))
    if not start.components or not start.nets:
        fail(f"{args.start_def} has no components or no nets")
    if start.microns != change.microns:
        fail(f"the DEF units differ: {start.microns} and {change.microns} per um")

    errors = []

    # ------------------------------------------------------------------------
    # Components
    # ------------------------------------------------------------------------

    for name in sorted(set(start.components) & set(change.components)):
        start_master, start_location = start.components[name]
        master, location = change.components[name]
        if master != start_master:
            errors.append(f"{name} changed master: {start_master} to {master}")
        if location != start_location:
            errors.append(f"{name} moved: {place_text(start_location)} to {place_text(location)}")

    # A cell only in one layout is the same cell renamed if the other holds
    # one of its master at its place.
    vanished = {}
    for name in set(start.components) - set(change.components):
        vanished.setdefault(start.components[name], []).append(name)
    renamed = {}
    for name in sorted(set(change.components) - set(start.components)):
        candidates = vanished.get(change.components[name], [])
        if len(candidates) == 1:
            renamed[candidates.pop()] = name
        else:
            master, location = change.components[name]
            errors.append(f"{name} ({master} at {place_text(location)}) appeared")
    for key, names in vanished.items():
        for name in names:
            errors.append(f"{name} ({key[0]} at {place_text(key[1])}) vanished")

    for old, new in sorted(renamed.items()):
        if not old.startswith(SPARE_PREFIX):
            errors.append(f"{old} was renamed {new}, but it is not a spare")
        if new.startswith(SPARE_PREFIX):
            errors.append(f"used spare {old} is renamed {new}, which keeps a spare name")

    # A spare that keeps its name must still sit on its own tie net alone.
    pin_nets = collections.defaultdict(list)
    for net, (pins, _, _) in change.nets.items():
        for instance, pin in pins:
            if instance.startswith(SPARE_PREFIX):
                pin_nets[instance].append((pin, net))
    for name, (master, _) in sorted(change.components.items()):
        if not name.startswith(SPARE_PREFIX) or name not in start.components:
            continue
        tie_net = tie_net_name(name)
        others = sorted(f"{pin} on {net}" for pin, net in pin_nets[name] if net != tie_net)
        connected = {pin for pin, _ in pin_nets[name]}
        floating = sorted(inputs.get(master, set()) - connected)
        if master not in inputs:
            errors.append(f"no LEF for {master} of {name}")
        if others or floating:
            detail = others[:2] + [f"{pin} floating" for pin in floating[:2]]
            errors.append(f"{name} is used ({', '.join(detail)}) but keeps its spare name")

    # ------------------------------------------------------------------------
    # Nets
    # ------------------------------------------------------------------------

    changed = []
    rerouted = 0
    for net in sorted(set(start.nets) | set(change.nets)):
        if net not in change.nets:
            changed.append((net, "removed"))
            continue
        if net not in start.nets:
            changed.append((net, "added"))
            continue
        start_pins, _, start_digest = start.nets[net]
        pins, _, digest = change.nets[net]
        if {(renamed.get(instance, instance), pin) for instance, pin in start_pins} != pins:
            changed.append((net, "reconnected"))
        elif digest != start_digest:
            rerouted += 1

    before = collections.Counter()
    after = collections.Counter()
    rows = []
    for net, kind in changed:
        net_before = start.nets[net][1] if net in start.nets else collections.Counter()
        net_after = change.nets[net][1] if net in change.nets else collections.Counter()
        before.update(net_before)
        after.update(net_after)
        rows.append((net, kind, sum(net_before.values()) / change.microns,
                     sum(net_after.values()) / change.microns))
    before = microns(before, change.microns)
    after = microns(after, change.microns)
    layers = sorted(set(before) | set(after))
    added = {layer: after.get(layer, 0.0) - before.get(layer, 0.0) for layer in layers}

    # ------------------------------------------------------------------------
    # Special nets
    # ------------------------------------------------------------------------

    lost = start.special - change.special
    new = change.special - start.special
    if start.special_nets != change.special_nets:
        errors.append(f"the special nets differ: start {sorted(start.special_nets)}, "
                      f"change {sorted(change.special_nets)}")
    for title, difference in (("only in the start", lost), ("only in the change", new)):
        for (net, statement), count in sorted(difference.items())[:3]:
            errors.append(f"special wiring {title}: {net}: {statement}")
    if lost or new:
        errors.append(f"special wiring differs: {sum(lost.values())} lines only in the start, "
                      f"{sum(new.values())} only in the change")

    # ------------------------------------------------------------------------
    # Summary
    # ------------------------------------------------------------------------

    kept = sum(1 for name in start.components if name in change.components)
    print(f"metal_eco: {len(start.components)} components in the start, {kept} under the same name, "
          f"{len(renamed)} renamed")
    print(f"metal_eco: {len(renamed)} spares used")
    for old, new in sorted(renamed.items()):
        print(f"metal_eco:   {old} ({start.components[old][0]}) is {new}")
    print(f"metal_eco: {len(changed)} nets changed, wire before and after in um")
    for net, kind, length_before, length_after in rows:
        print(f"metal_eco:   {net} {kind} {length_before:.1f} {length_after:.1f}")
    print(f"metal_eco: wire of the changed nets: {sum(before.values()):.1f} um before, "
          f"{sum(after.values()):.1f} um after, {sum(added.values()):+.1f} um added")
    print("metal_eco: wire added by layer (um): "
          + ", ".join(f"{layer} {added[layer]:+.1f}" for layer in layers))
    print(f"metal_eco: changed nets by layer before (um): {layer_text(before, layers)}")
    print(f"metal_eco: changed nets by layer after (um): {layer_text(after, layers)}")
    print(f"metal_eco: {rerouted} nets with the same pins have new wiring")
    print(f"metal_eco: {len(start.special_nets)} special nets, "
          f"{sum(start.special.values())} lines in the start")
    for message in errors[:SHOWN]:
        print("metal_eco: FAIL " + message)
    if len(errors) > SHOWN:
        print(f"metal_eco: FAIL and {len(errors) - SHOWN} more")
    if errors:
        print("metal_eco: FAIL")
        sys.exit(1)
    print("metal_eco: PASS")


# An unexpected error exits with 2, as an unreadable input does, and not
# with the 1 of a failed check.
if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail(f"{type(error).__name__}: {error}")
