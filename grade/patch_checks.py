#!/usr/bin/env python3
# ============================================================================
# patch_checks.py : sources of the grade patch proofs and lockstep runs
# ============================================================================
"""Sources of the proofs and lockstep runs of the grade's RTL patches."""

import argparse
import os
import re
import sys


def fail(message):
    sys.exit(f"patch_checks: {message}")


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def strip_comments(text):
    """Comments become blanks of the same length, so offsets still match."""
    def blank(match):
        return re.sub(r"[^\n]", " ", match.group(0))
    return re.sub(r"//[^\n]*|/\*.*?\*/", blank, text, flags=re.S)


def modules(text):
    """{name: module text} of every module declared in text."""
    code = strip_comments(text)
    found = {}
    for match in re.finditer(r"\bmodule\s+([A-Za-z_]\w*)", code):
        end = re.compile(r"\bendmodule\b").search(code, match.end())
        if not end:
            fail(f"module {match.group(1)} has no endmodule")
        found[match.group(1)] = text[match.start():end.end()]
    return found


def modules_of_files(paths):
    found = {}
    for path in paths:
        for name, body in modules(read(path)).items():
            if name in found:
                fail(f"module {name} is declared twice")
            found[name] = body
    return found


# ----------------------------------------------------------------------------
# Module headers
# ----------------------------------------------------------------------------

def split_top_level(text):
    """Split at commas outside brackets and parentheses."""
    items, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char in "([{":
            depth += 1
        elif char in ")]}":
            depth -= 1
        elif char == "," and depth == 0:
            items.append(text[start:index])
            start = index + 1
    items.append(text[start:])
    return [item.strip() for item in items if item.strip()]


def closing(text, start):
    """Index of the parenthesis that closes the one at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    fail("unbalanced parentheses in a module header")


def header(body):
    """(parameters, ports) of an ANSI module header.

    parameters: [(name, default)]; ports: [(direction, declaration, name)],
    where declaration is the text between the direction and the name.
    """
    code = strip_comments(body)
    position = re.match(r"\s*module\s+\w+\s*", code).end()
    parameters = []
    if code[position] == "#":
        open_at = code.index("(", position)
        close_at = closing(code, open_at)
        for item in split_top_level(code[open_at + 1:close_at]):
            match = re.match(r"(?:parameter\s+)?(?:\w+\s+)?(?:\[[^\]]*\]\s*)?(\w+)\s*=\s*(.+)", item, re.S)
            if not match:
                fail(f"cannot read parameter '{item}'")
            parameters.append((match.group(1), " ".join(match.group(2).split())))
        position = close_at + 1
    open_at = code.index("(", position)
    close_at = closing(code, open_at)
    ports = []
    direction, declaration = None, ""
    for item in split_top_level(code[open_at + 1:close_at]):
        words = " ".join(item.split())
        match = re.match(r"(input|output|inout)\b\s*(.*?)\s*([A-Za-z_]\w*)$", words)
        if match:
            direction, declaration = match.group(1), match.group(2)
            ports.append((direction, declaration, match.group(3)))
        elif direction and re.match(r"[A-Za-z_]\w*$", words):
            ports.append((direction, declaration, words))
        else:
            fail(f"cannot read port '{words}' (the header must be ANSI style)")
    return parameters, ports


def width(declaration):
    """Width of a port from its declaration, with parameters as given."""
    match = re.search(r"\[([^\]:]+):([^\]]+)\]", declaration)
    return None if not match else (match.group(1), match.group(2))


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------

def changed(arguments):
    frozen_files = arguments.files
    patched_files = [os.path.join(arguments.patched, os.path.basename(path)) for path in frozen_files]
    for path in patched_files:
        if not os.path.isfile(path):
            fail(f"{path} is missing (run the grade's sources first)")
    frozen = modules_of_files(frozen_files)
    patched = modules_of_files(patched_files)
    for name in sorted(set(patched) - set(frozen)):
        print(f"patch_checks: {name} is new in the patched RTL and is proved inside the modules that use it",
              file=sys.stderr)
    for name in sorted(set(frozen) - set(patched)):
        print(f"patch_checks: {name} is gone from the patched RTL", file=sys.stderr)
    for name in sorted(frozen):
        if name in patched and patched[name] != frozen[name]:
            print(name)


def module(arguments):
    found = modules_of_files(arguments.files)
    if arguments.module not in found:
        fail(f"no module {arguments.module} in the files given")
    parameters, ports = header(found[arguments.module])
    if arguments.field == "clocks":
        words = [name for direction, declaration, name in ports
                 if direction == "input" and not width(declaration) and re.search(r"clk", name)]
    elif arguments.field == "resets":
        words = [name for direction, declaration, name in ports
                 if direction == "input" and not width(declaration) and re.search(r"rst", name)]
    else:
        given = dict(value.split("=", 1) for value in arguments.value)
        words = [f"{name}={given[name]}" for name, default in parameters if name in given]
    print(" ".join(words))


def prefix(arguments):
    names = set()
    texts = {}
    for path in arguments.files:
        texts[path] = read(path)
        names.update(modules(texts[path]))
    os.makedirs(arguments.out, exist_ok=True)
    for path, text in texts.items():
        for name in sorted(names, key=len, reverse=True):
            text = re.sub(rf"\bmodule(\s+){name}\b", rf"module\g<1>{arguments.prefix}{name}", text)
            text = re.sub(rf"(?m)^(\s*){name}(?=\s*#|\s+[A-Za-z_\\])", rf"\g<1>{arguments.prefix}{name}", text)
        code = strip_comments(text)
        for name in names:
            left = re.search(rf"\b{name}\b", code)
            if left:
                line = code.count("\n", 0, left.start()) + 1
                fail(f"{path}:{line}: {name} is left without the prefix {arguments.prefix}")
        target = os.path.join(arguments.out, os.path.basename(path))
        with open(target + ".new", "w") as handle:
            handle.write(text)
        os.replace(target + ".new", target)


# ----------------------------------------------------------------------------
# Preload of counters
# ----------------------------------------------------------------------------

HIERARCHICAL = re.compile(r"(?<![\w.'$])([A-Za-z_]\w*(?:\[[^\]]*\])?(?:\.[A-Za-z_]\w*(?:\[[^\]]*\])?)+)")


def counter_maps(paths, counters):
    """{frozen counter path: patched statements} from the patches' map files."""
    mapped = {}
    for path in paths:
        for number, line in enumerate(read(path).splitlines(), 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.split(None, 1)
            if len(words) != 2 or not words[1].endswith(";"):
                fail(f"{path}:{number}: a line is a counter path and statements ending in ';'")
            if words[0] not in counters:
                fail(f"{path}:{number}: {words[0]} is not one of the preloaded counters")
            if words[0] in mapped:
                fail(f"{path}:{number}: {words[0]} is mapped twice")
            mapped[words[0]] = words[1]
    return mapped


def preload_lines(arguments):
    counters = {}
    for item in arguments.counter:
        path, _, bits = item.partition(":")
        if not bits.isdigit():
            fail(f"counter '{item}' is not PATH:WIDTH")
        counters[path] = int(bits)
    mapped = counter_maps(arguments.map, counters)
    lines = ["", "    // ------------------------------------------------------------------------",
             "    // Counters near their wrap",
             "    // ------------------------------------------------------------------------", ""]
    lines.append("    // The bench's own expected counts no longer hold once the counters are")
    lines.append("    // loaded, so these runs are judged by the comparison alone.")
    names = {}
    for index, (path, bits) in enumerate(counters.items()):
        names[path] = f"PRELOAD_{index}"
        value = (1 << bits) - arguments.below
        lines.append(f"    localparam logic [{bits - 1}:0] {names[path]:<10} = {bits}'h{value:x};  // {path}")
    lines += ["", "    int preloads = 0;", "",
              "    // Loaded once, on the falling clk edge after the core reset is first",
              "    // released. A later reset clears them, and the bench runs on to its end.",
              "    initial begin : preload",
              f"        @(posedge u_frozen.{arguments.release});",
              "        @(negedge clk);"]
    for path in counters:
        lines.append(f"        u_frozen.{path} = {names[path]};")
    for path in counters:
        if path in mapped:
            statements = re.sub(r"\bVALUE\b", names[path], mapped[path])
            statements = HIERARCHICAL.sub(r"u_patched.\1", statements)
            for statement in statements.split(";")[:-1]:
                lines.append(f"        {statement.strip()};")
        else:
            lines.append(f"        u_patched.{path} = {names[path]};")
    lines += ["        preloads++;",
              "        $display(\"lockstep: counters loaded %0d below their wrap at %0.1f ns\", "
              f"{arguments.below}, $realtime);",
              "    end"]
    return lines, len(counters)


# ----------------------------------------------------------------------------
# Wrapper
# ----------------------------------------------------------------------------

def wrapper(arguments):
    found = modules(read(arguments.top_file))
    if arguments.top not in found:
        fail(f"no module {arguments.top} in {arguments.top_file}")
    parameters, ports = header(found[arguments.top])
    outputs = [(declaration, name) for direction, declaration, name in ports if direction == "output"]
    if any(direction == "inout" for direction, _, _ in ports):
        fail("inout ports are not compared")
    clocks = arguments.clock

    lines = ["// " + "=" * 76,
             f"// {arguments.top}.v : lockstep of the frozen and the patched block",
             "// " + "=" * 76, "",
             f"`timescale {arguments.timescale}", ""]
    if parameters:
        lines.append(f"module {arguments.top} #(")
        lines += [f"    parameter {name} = {default}{',' if index + 1 < len(parameters) else ''}"
                  for index, (name, default) in enumerate(parameters)]
        lines.append(") (")
    else:
        lines.append(f"module {arguments.top} (")
    for index, (direction, declaration, name) in enumerate(ports):
        text = f"{direction} {declaration}".strip()
        lines.append(f"    {text:<20} {name}{',' if index + 1 < len(ports) else ''}")
    lines += [");", ""]

    lines.append("    // outputs of the frozen copy")
    for declaration, name in outputs:
        kind = re.sub(r"^(wire|reg|logic)\b\s*", "", declaration)
        lines.append(f"    wire {kind + ' ' if kind else ''}frozen_{name};")
    lines.append("")

    overrides = ", ".join(f".{name} ({name})" for name, _ in parameters)
    for label, copy, instance in (("frozen", arguments.frozen_prefix, "u_frozen"),
                                  ("patched", arguments.patched_prefix, "u_patched")):
        lines.append(f"    // {label} copy{', which drives the ports' if label == 'patched' else ''}")
        lines.append(f"    {copy}{arguments.top} " + (f"#({overrides}) " if overrides else "") + f"{instance} (")
        for index, (direction, _, name) in enumerate(ports):
            net = f"frozen_{name}" if direction == "output" and label == "frozen" else name
            lines.append(f"        .{name:<14} ({net}){',' if index + 1 < len(ports) else ''}")
        lines += ["    );", ""]

    lines += ["    // ------------------------------------------------------------------------",
              "    // Comparison",
              "    // ------------------------------------------------------------------------", "",
              "    // Values are taken as they stood before the edge, so that the bench's",
              "    // own changes at the same instant cannot race the comparison.",
              "    longint cycles [string];",
              "    longint mismatches = 0;",
              "    longint port_mismatches [string];",
              "    int     report_limit;", "",
              "    initial begin",
              "        if (!$value$plusargs(\"lockstep_report_limit=%d\", report_limit))",
              f"            report_limit = {arguments.report_limit};",
              "    end", "",
              "    function automatic void mismatch(input string port, input string edge_name,",
              "                                     input string frozen_value, input string patched_value);",
              "        mismatches++;",
              "        port_mismatches[port]++;",
              "        if (mismatches <= report_limit)",
              "            $error(\"lockstep: mismatch on %s at the %s at %0.1f ns: frozen %s, patched %s\",",
              "                   port, edge_name, $realtime, frozen_value, patched_value);",
              "        else if (mismatches == report_limit + 1)",
              "            $display(\"lockstep: further mismatches are counted, not shown\");",
              "    endfunction", "",
              "    function automatic void compare_outputs(input string edge_name);"]
    for _, name in outputs:
        lines += [f"        if ($sampled({name}) !== $sampled(frozen_{name}))",
                  f"            mismatch(\"{name}\", edge_name, $sformatf(\"%h\", $sampled(frozen_{name})),",
                  f"                     $sformatf(\"%h\", $sampled({name})));"]
    lines += ["    endfunction", ""]
    for clock in clocks:
        lines += [f"    always @(posedge {clock}) begin",
                  f"        cycles[\"{clock}\"]++;",
                  f"        compare_outputs(\"rising {clock} edge\");",
                  "    end", "",
                  f"    always @(negedge {clock})",
                  f"        compare_outputs(\"falling {clock} edge\");", ""]

    preload_count = 0
    if arguments.below:
        preload, preload_count = preload_lines(arguments)
        lines += preload + [""]

    counts = ", ".join(f"%0d {clock} cycles" for clock in clocks)
    values = ", ".join(f"cycles[\"{clock}\"]" for clock in clocks)
    lines += ["    // ------------------------------------------------------------------------",
              "    // Summary",
              "    // ------------------------------------------------------------------------", "",
              "    final begin",
              "        foreach (port_mismatches[port])",
              "            $display(\"lockstep: %s differs at %0d edges\", port, port_mismatches[port]);"]
    if preload_count:
        lines.append(f"        $display(\"lockstep: {preload_count} counters loaded %0d times\", preloads);")
    lines += [f"        $display(\"lockstep summary: {counts} compared at both edges, %0d mismatches\",",
              f"                 {values}, mismatches);",
              "    end", "",
              "endmodule"]
    os.makedirs(os.path.dirname(arguments.out) or ".", exist_ok=True)
    with open(arguments.out + ".new", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(arguments.out + ".new", arguments.out)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)

    one = commands.add_parser("changed", help="modules that the patches change")
    one.add_argument("--patched", required=True, help="folder of the patched copies")
    one.add_argument("files", nargs="+", help="frozen RTL files")

    two = commands.add_parser("module", help="ports of one module")
    two.add_argument("--module", required=True)
    two.add_argument("--field", choices=("clocks", "resets", "parameters"), required=True)
    two.add_argument("--value", action="append", default=[], help="NAME=VALUE of a parameter")
    two.add_argument("files", nargs="+")

    three = commands.add_parser("prefix", help="copies with prefixed module names")
    three.add_argument("--prefix", required=True)
    three.add_argument("--out", required=True)
    three.add_argument("files", nargs="+")

    four = commands.add_parser("wrapper", help="lockstep wrapper of the top")
    four.add_argument("--top", required=True)
    four.add_argument("--top-file", required=True)
    four.add_argument("--frozen-prefix", required=True)
    four.add_argument("--patched-prefix", required=True)
    four.add_argument("--clock", action="append", required=True)
    four.add_argument("--report-limit", type=int, default=100)
    four.add_argument("--timescale", default="1ns/1ps")
    four.add_argument("--counter", action="append", default=[], help="PATH:WIDTH of a counter to load")
    four.add_argument("--map", action="append", default=[], help="counter map file of a patch")
    four.add_argument("--below", type=int, default=0, help="load each counter this far below its wrap")
    four.add_argument("--release", default="rst_core_n", help="core reset of the frozen top")
    four.add_argument("--out", required=True)

    arguments = parser.parse_args()
    {"changed": changed, "module": module, "prefix": prefix, "wrapper": wrapper}[arguments.command](arguments)


if __name__ == "__main__":
    main()
