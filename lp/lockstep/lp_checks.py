#!/usr/bin/env python3
# ============================================================================
# lp_checks.py : sources of the pac_lp lockstep runs and proofs
# ============================================================================
"""Sources of the lockstep runs and module proofs of the pac_lp patches."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "grade"))
import patch_checks  # noqa: E402


def fail(message):
    sys.exit(f"lp_checks: {message}")


def module_text(paths, name):
    found = patch_checks.modules_of_files(paths)
    if name not in found:
        fail(f"no module {name} in {' '.join(paths)}")
    return found[name]


def write(path, lines):
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path + ".new", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(path + ".new", path)


def banner(name, description):
    return ["// " + "=" * 76, f"// {name} : {description}", "// " + "=" * 76, ""]


def port_lines(ports):
    lines = []
    for index, (direction, declaration, name) in enumerate(ports):
        declaration = re.sub(r"^(reg|logic)\b", "wire", declaration)
        text = f"{direction} {declaration}".strip()
        lines.append(f"    {text:<24} {name}{',' if index + 1 < len(ports) else ''}")
    return lines


# ----------------------------------------------------------------------------
# Proof wrapper
# ----------------------------------------------------------------------------

def wrapper(arguments):
    """A module with the frozen header around the patched module."""
    parameters, frozen_ports = patch_checks.header(module_text(arguments.frozen, arguments.module))
    patched_name = arguments.prefix + arguments.module
    _, patched_ports = patch_checks.header(module_text(arguments.patched, patched_name))
    ties = {}
    for item in arguments.tie:
        module, _, connection = item.partition(":")
        if "=" not in connection:
            fail(f"tie '{item}' is not MODULE:PORT=NET")
        if module == arguments.module:
            port, _, net = connection.partition("=")
            ties[port] = net
    frozen_names = {name: direction for direction, _, name in frozen_ports}

    connections = []
    for direction, _, name in patched_ports:
        if name in frozen_names:
            if frozen_names[name] != direction:
                fail(f"{name} of {arguments.module} changed direction")
            connections.append((name, name))
        elif direction == "input":
            if name not in ties:
                fail(f"the added input {name} of {arguments.module} is not tied (--tie {arguments.module}:{name}=NET)")
            connections.append((name, ties.pop(name)))
        else:
            connections.append((name, ""))
    missing = set(frozen_names) - {name for _, _, name in patched_ports}
    if missing:
        fail(f"the patched {arguments.module} lost the ports {' '.join(sorted(missing))}")
    if ties:
        fail(f"--tie names ports that were not added: {' '.join(sorted(ties))}")

    lines = banner(os.path.basename(arguments.out), f"patched {arguments.module} at its frozen ports")
    if parameters:
        lines.append(f"module {arguments.module} #(")
        lines += [f"    parameter {name} = {default}{',' if index + 1 < len(parameters) else ''}"
                  for index, (name, default) in enumerate(parameters)]
        lines.append(") (")
    else:
        lines.append(f"module {arguments.module} (")
    lines += port_lines(frozen_ports) + [");", ""]
    overrides = ", ".join(f".{name} ({name})" for name, _ in parameters)
    lines.append(f"    {patched_name} " + (f"#({overrides}) " if overrides else "") + "u_patched (")
    lines += [f"        .{name:<12} ({net}){',' if index + 1 < len(connections) else ''}"
              for index, (name, net) in enumerate(connections)]
    lines += ["    );", "", "endmodule"]
    write(arguments.out, lines)


# ----------------------------------------------------------------------------
# Lane and picker pair
# ----------------------------------------------------------------------------

def pair(arguments):
    """The lane and its picker as one module with the picker's outputs."""
    lane = arguments.prefix + "pac_lane"
    peak = arguments.prefix + "pac_peak"
    _, lane_ports = patch_checks.header(module_text(arguments.files, lane))
    _, peak_ports = patch_checks.header(module_text(arguments.files, peak))
    lane_outputs = {name for direction, _, name in lane_ports if direction == "output"}
    ports = [port for port in lane_ports if port[0] == "input"]
    ports += [port for port in peak_ports
              if port[0] == "output" or port[2] not in lane_outputs | {"lane_busy", "clk", "rst_n"}]
    links = {"busy": "lane_busy"}

    lines = banner(os.path.basename(arguments.out), "lane and peak picker as one unit")
    lines += [f"module {arguments.name} ("] + port_lines(ports) + [");", ""]
    for direction, declaration, name in lane_ports:
        if direction == "output":
            kind = re.sub(r"^(wire|reg|logic)\b\s*", "", declaration)
            lines.append(f"    wire {kind + ' ' if kind else ''}{links.get(name, name)};")
    lines += ["", f"    {lane} u_lane ("]
    lines += [f"        .{name:<10} ({links.get(name, name)}){',' if index + 1 < len(lane_ports) else ''}"
              for index, (_, _, name) in enumerate(lane_ports)]
    lines += ["    );", "", f"    {peak} u_peak ("]
    lines += [f"        .{name:<10} ({name}){',' if index + 1 < len(peak_ports) else ''}"
              for index, (_, _, name) in enumerate(peak_ports)]
    lines += ["    );", "", "endmodule"]
    write(arguments.out, lines)


# ----------------------------------------------------------------------------
# Register state of the units
# ----------------------------------------------------------------------------

TOKENS = re.compile(r"\bfor\s*\(\s*(\w+)\s*=\s*([^;]+);\s*\w+\s*<\s*([^;]+);[^)]*\)\s*begin\s*:\s*(\w+)"
                    r"|\bbegin\s*:\s*(\w+)|\bbegin\b|\bend\b"
                    r"|\b(?:output\s+)?reg\b\s*(?:signed\s*)?(\[[^\]]*\])?\s*([^;)]*?)\s*(?:;|,\s*(?=input|output|inout)|\)\s*;)")


def evaluate(text, parameters):
    expression = text
    for name, value in parameters.items():
        expression = re.sub(rf"\b{name}\b", str(value), expression)
    if not re.fullmatch(r"[\d\s+\-*/()]+", expression):
        fail(f"cannot evaluate the bound '{text}'")
    return int(eval(expression))  # digits and arithmetic only, checked above


def registers(body, parameters):
    """Hierarchical names of every reg of a module, generate copies expanded."""
    code = patch_checks.strip_comments(body)
    found, scopes = [], []
    for match in TOKENS.finditer(code):
        if match.group(1):
            first = evaluate(match.group(2), parameters)
            last = evaluate(match.group(3), parameters)
            scopes.append([f"{match.group(4)}[{index}]" for index in range(first, last)])
        elif match.group(5):
            scopes.append([match.group(5)])
        elif match.group(0) == "begin":
            scopes.append([""])
        elif match.group(0) == "end":
            if not scopes:
                fail("unbalanced begin and end")
            scopes.pop()
        else:
            for item in patch_checks.split_top_level(match.group(7)):
                item = item.strip()
                name = re.match(r"([A-Za-z_]\w*)\s*(\[[^\]]*\])?", item)
                if not name:
                    fail(f"cannot read the register declaration '{item}'")
                if name.group(2):
                    fail(f"the register array {name.group(1)} is not compared")
                paths = [""]
                for scope in scopes:
                    paths = [f"{path}{step}." if step else path for path in paths for step in scope]
                found += [path + name.group(1) for path in paths]
    if scopes:
        fail("unbalanced begin and end")
    return found


IDENTIFIER = re.compile(r"(?<![\w'.$])([A-Za-z_]\w*)")


def register_key(instance, name):
    """INSTANCE.REGISTER with the generate indices taken out."""
    return instance + "." + re.sub(r"\[\d+\]", "", name)


def state(arguments):
    """Insert a comparison of unit registers into a lockstep wrapper."""
    parameters = dict(item.split("=", 1) for item in arguments.value)
    units = []
    for item in arguments.unit:
        instance, _, module = item.partition(":")
        names = registers(module_text(arguments.files, module), parameters)
        if not names:
            fail(f"no register found in {module}")
        units.append((instance, names))

    qualifiers = {}
    for item in arguments.qualify:
        key, _, condition = item.partition(":")
        if not condition:
            fail(f"qualifier '{item}' is not INSTANCE.REGISTER:CONDITION")
        qualifiers[key] = condition
    unused = set(qualifiers) - {register_key(instance, name) for instance, names in units for name in names}
    if unused:
        fail(f"the qualifiers name no register: {' '.join(sorted(unused))}")

    text = open(arguments.wrapper).read()
    end = text.rfind("endmodule")
    if end < 0 or "function automatic void mismatch" not in text:
        fail(f"{arguments.wrapper} is not a lockstep wrapper")
    count = sum(len(names) for _, names in units)
    lines = ["    // ------------------------------------------------------------------------",
             "    // Register state of the units under narrowed gates",
             "    // ------------------------------------------------------------------------", "",
             "    // These units keep the frozen RTL, so each register must hold the frozen",
             "    // value on every clk edge, whichever gate clocks it.",
             "    longint state_edges = 0;", "",
             "    always @(posedge clk) begin",
             "        state_edges++;"]
    for instance, names in units:
        for name in names:
            frozen = f"u_frozen.{instance}.{name}"
            patched = f"u_patched.{instance}.{name}"
            condition = qualifiers.get(register_key(instance, name))
            test = f"$sampled({frozen}) !== $sampled({patched})"
            if condition:
                scope = f"u_frozen.{instance}." + name.rpartition(".")[0] + ("." if "." in name else "")
                condition = IDENTIFIER.sub(lambda match: scope + match.group(1), condition)
                test = f"$sampled({condition}) === 1'b1 && {test}"
            lines += [f"        if ({test})",
                      f"            mismatch(\"{instance}.{name}\", \"rising clk edge\",",
                      f"                     $sformatf(\"%h\", $sampled({frozen})), $sformatf(\"%h\", $sampled({patched})));"]
    lines += ["    end", "",
              "    final",
              f"        $display(\"lockstep state: {count} registers of {len(units)} units compared at %0d clk edges\","
              " state_edges);", ""]
    if arguments.ignore:
        text, ignored = ignore_lines(text, arguments.ignore)
        end = text.rfind("endmodule")
        lines += ignored
    write(arguments.out, [text[:end].rstrip("\n"), ""] + lines + [text[end:].rstrip("\n")])


# ----------------------------------------------------------------------------
# Ignored bits of a port
# ----------------------------------------------------------------------------

IGNORE = re.compile(r"([A-Za-z_]\w*)\[(\d+)(?::(\d+))?\]:(.+)")


def ignore_lines(text, items):
    """Leave bits of a port out of the comparison where a frozen condition holds.

    The port then carries the frozen copy's value in those bits, so that the
    bench's own checks see the frozen value there.
    """
    ports = {}
    for item in items:
        match = IGNORE.fullmatch(item.strip())
        if not match or re.search(r'["%\\]', item):
            fail(f"ignore '{item}' is not PORT[MSB:LSB]:CONDITION")
        port, high, low, condition = match.group(1), int(match.group(2)), match.group(3), match.group(4)
        low = high if low is None else int(low)
        if low > high:
            fail(f"ignore '{item}' gives its bits from low to high")
        condition = IDENTIFIER.sub(lambda found: "u_frozen." + found.group(1), condition)
        ports.setdefault(port, []).append((high, low, condition, item.strip()))

    lines = ["    // ------------------------------------------------------------------------",
             "    // Ignored bits of the ports",
             "    // ------------------------------------------------------------------------", "",
             "    // Each port below carries the frozen copy's value in its ignored bits, so",
             "    // that the bench's own checks see the frozen value there, and the",
             "    // comparison sees the patched value in every other bit."]
    for port, spans in ports.items():
        declaration = re.search(rf"(?m)^    wire (\[(\d+):0\] )?frozen_{port};$", text)
        if not declaration:
            fail(f"{port} is not an output of the lockstep wrapper")
        width = int(declaration.group(2)) + 1 if declaration.group(2) else 1
        if any(high >= width for high, _, _, _ in spans):
            fail(f"an ignored bit of {port} lies beyond its {width} bits")
        text, count = re.subn(rf"(?m)^(        \.{port}\s+)\({port}\)", rf"\g<1>(patched_{port})", text)
        if count != 1:
            fail(f"the patched copy's connection of {port} is not found once in the wrapper")
        kind = declaration.group(1) or ""
        text = (text[:declaration.end()] + f"\n    wire {kind}patched_{port};" + text[declaration.end():])

        terms = [f"(({condition}) === 1'b1 ? {width}'h{((1 << (high + 1)) - (1 << low)):x} : {width}'h0)"
                 for high, low, condition, _ in spans]
        lines += ["", f"    wire {kind}ignored_{port} = " + f"\n        | ".join(terms) + ";",
                  f"    longint ignored_{port}_edges = 0;", "",
                  f"    assign {port} = (patched_{port} & ~ignored_{port}) | (frozen_{port} & ignored_{port});", "",
                  "    always @(posedge clk)",
                  f"        if ($sampled(patched_{port}) !== $sampled({port}))",
                  f"            ignored_{port}_edges++;", "",
                  "    final",
                  f"        $display(\"lockstep ignored: {'; '.join(item for _, _, _, item in spans)}; "
                  f"the patched {port} differs from the frozen one in these bits at %0d clk edges\","
                  f" ignored_{port}_edges);"]
    return text, lines + [""]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)

    one = commands.add_parser("wrapper", help="patched module at its frozen ports")
    one.add_argument("--module", required=True)
    one.add_argument("--prefix", required=True, help="prefix of the patched module names")
    one.add_argument("--frozen", nargs="+", required=True)
    one.add_argument("--patched", nargs="+", required=True)
    one.add_argument("--tie", action="append", default=[], help="MODULE:ADDED_INPUT=NET, used for MODULE only")
    one.add_argument("--out", required=True)

    two = commands.add_parser("pair", help="lane and picker as one module")
    two.add_argument("--name", required=True)
    two.add_argument("--prefix", default="")
    two.add_argument("--out", required=True)
    two.add_argument("files", nargs="+")

    three = commands.add_parser("state", help="register comparison in a lockstep wrapper")
    three.add_argument("--wrapper", required=True)
    three.add_argument("--unit", action="append", required=True, help="INSTANCE:MODULE")
    three.add_argument("--value", action="append", default=[], help="NAME=VALUE of a parameter")
    three.add_argument("--qualify", action="append", default=[],
                       help="INSTANCE.REGISTER:CONDITION, compared only where CONDITION holds in the frozen copy")
    three.add_argument("--ignore", action="append", default=[],
                       help="PORT[MSB:LSB]:CONDITION, bits not compared where CONDITION holds in the frozen copy")
    three.add_argument("--out", required=True)
    three.add_argument("files", nargs="+", help="frozen RTL files")

    arguments = parser.parse_args()
    {"wrapper": wrapper, "pair": pair, "state": state}[arguments.command](arguments)


if __name__ == "__main__":
    main()
