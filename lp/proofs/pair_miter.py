#!/usr/bin/env python3
# ============================================================================
# pair_miter.py : miter of the frozen and patched lane pairs
# ============================================================================
"""Miter of the frozen and patched lane and picker pairs."""

import argparse
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "lockstep"))
sys.path.insert(0, os.path.join(HERE, "..", "..", "grade"))
import lp_checks  # noqa: E402
import patch_checks  # noqa: E402

# The patched registers that hold a frozen value in another form. Each entry
# is the instance, the patched register (a pattern over its generate path),
# the frozen expression it must equal, and the frozen registers that the
# expression takes the place of. The sums are modulo 2^25, as the frozen
# carry-save pairs are.
RELATIONS = [
    ("u_lane", r"g_mac\[(\d+)\]\.run_sum",
     "{f}.g_mac[{0}].run_sum + {f}.g_mac[{0}].run_carry",
     ["g_mac[{0}].run_sum", "g_mac[{0}].run_carry"]),
    ("u_lane", r"g_mac\[(\d+)\]\.first_lag",
     "{f}.first_b",
     ["first_b"]),
    ("u_lane", r"acc_sum",
     "{f}.acc_sum + {f}.acc_carry",
     ["acc_sum", "acc_carry"]),
    ("u_peak", r"half_value",
     "{{{f}.half_sum + {f}.half_carry + {{11'd0, {f}.half_low[13]}}, {f}.half_low[12:0]}}",
     ["half_sum", "half_carry", "half_low"]),
]

UNITS = [("u_lane", "pac_lane"), ("u_peak", "pac_peak")]
ARRAY = re.compile(r"\breg\b\s*(\[[^\]]*\])?\s*([A-Za-z_]\w*)\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*;")


def fail(message):
    sys.exit(f"pair_miter: {message}")


# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

def registers(paths, module):
    """Register paths of a module, with each word of a register array."""
    body = lp_checks.module_text(paths, module)
    words = []
    for match in ARRAY.finditer(patch_checks.strip_comments(body)):
        first, last = sorted((int(match.group(3)), int(match.group(4))))
        words += [f"{match.group(2)}[{index}]" for index in range(first, last + 1)]
    code = ARRAY.sub(";", patch_checks.strip_comments(body))
    code = re.sub(r"\bfunction\b.*?\bendfunction\b", "", code, flags=re.S)
    names = lp_checks.registers(code, {})
    if not names:
        fail(f"no register found in {module}")
    return names + words


def relate(frozen, patched):
    """(patched path, frozen expression) pairs that tie every register."""
    pairs, used_frozen, used_patched = [], set(), set()
    for instance, module in UNITS:
        frozen_names = set(registers(frozen, "frozen_" + module))
        patched_names = set(registers(patched, "patched_" + module))
        for unit, pattern, expression, replaced in RELATIONS:
            if unit != instance:
                continue
            matched = [name for name in sorted(patched_names) if re.fullmatch(pattern, name)]
            if not matched:
                fail(f"the relation of {instance}.{pattern} names no patched register")
            for name in matched:
                groups = re.fullmatch(pattern, name).groups()
                for item in replaced:
                    word = item.format(*groups)
                    if word not in frozen_names:
                        fail(f"the relation of {instance}.{name} reads {word}, which the frozen {module} lacks")
                    used_frozen.add(f"{instance}.{word}")
                used_patched.add(f"{instance}.{name}")
                text = expression.format(*groups, f=f"u_frozen.{instance}")
                pairs.append((f"{instance}.{name}", text))
        for name in sorted(frozen_names & patched_names):
            if f"{instance}.{name}" not in used_patched:
                pairs.append((f"{instance}.{name}", f"u_frozen.{instance}.{name}"))
                used_patched.add(f"{instance}.{name}")
                used_frozen.add(f"{instance}.{name}")
        loose = sorted({f"{instance}.{name}" for name in frozen_names} - used_frozen)
        if loose:
            fail(f"frozen registers in no relation: {' '.join(loose)}")
        loose = sorted({f"{instance}.{name}" for name in patched_names} - used_patched)
        if loose:
            fail(f"patched registers in no relation: {' '.join(loose)}")
    return pairs


# ----------------------------------------------------------------------------
# Miter
# ----------------------------------------------------------------------------

def miter(arguments):
    _, frozen_ports = patch_checks.header(lp_checks.module_text(arguments.frozen, arguments.frozen_top))
    _, patched_ports = patch_checks.header(lp_checks.module_text(arguments.patched, arguments.patched_top))
    if [(direction, name) for direction, _, name in frozen_ports] != \
            [(direction, name) for direction, _, name in patched_ports]:
        fail("the frozen and patched pairs have other ports")
    names = [name for _, _, name in frozen_ports]
    for port in ("clk", "rst_n"):
        if port not in names:
            fail(f"the pair has no port {port}")
    pairs = relate(arguments.frozen, arguments.patched)
    inputs = [port for port in frozen_ports if port[0] == "input"]
    outputs = [port for port in frozen_ports if port[0] == "output"]

    lines = lp_checks.banner(os.path.basename(arguments.out), "frozen and patched lane pairs side by side")
    lines += ["module pair_miter ("] + lp_checks.port_lines(inputs) + [");", ""]
    for _, declaration, name in outputs:
        kind = re.sub(r"^(wire|reg|logic)\b\s*", "", declaration)
        for side in ("frozen", "patched"):
            lines.append(f"    wire {kind + ' ' if kind else ''}{side}_{name};")
    for side, top in (("frozen", arguments.frozen_top), ("patched", arguments.patched_top)):
        lines += ["", f"    {top} u_{side} ("]
        lines += [f"        .{name:<10} ({side + '_' if direction == 'output' else ''}{name})"
                  f"{',' if index + 1 < len(frozen_ports) else ''}"
                  for index, (direction, _, name) in enumerate(frozen_ports)]
        lines.append("    );")

    lines += ["",
              "    // ------------------------------------------------------------------------",
              "    // State relation",
              "    // ------------------------------------------------------------------------",
              ""]
    lines.append(f"    wire [{len(pairs) - 1}:0] related;")
    lines.append("")
    for index, (path, expression) in enumerate(pairs):
        lines.append(f"    assign related[{index}] = u_patched.{path} == {expression};")

    lines += ["",
              "    // ------------------------------------------------------------------------",
              "    // Power-up and checks",
              "    // ------------------------------------------------------------------------",
              "",
              "    // Both pairs power up under reset and in related states. Every patched",
              "    // power-up has a related frozen one (carry words at zero), so the proof",
              "    // covers every run of the patched pair.",
              "    reg powered = 1'b0;",
              "",
              "    always @(posedge clk)",
              "        powered <= 1'b1;",
              "",
              "    always @* begin",
              "        if (!powered) begin",
              "            assume (!rst_n);",
              "            assume (&related);",
              "        end"]
    for _, _, name in outputs:
        lines.append(f"        assert (patched_{name} == frozen_{name});")
    lines.append("`ifndef PAIR_OUTPUTS_ONLY")
    for index, (path, _) in enumerate(pairs):
        lines.append(f"        assert (related[{index}]);  // {path}")
    lines += ["`endif", "    end", "", "endmodule"]
    lp_checks.write(arguments.out, lines)
    print(f"pair_miter: {len(outputs)} outputs and {len(pairs)} registers related in {arguments.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--frozen", nargs="+", required=True, help="files of the frozen pair")
    parser.add_argument("--patched", nargs="+", required=True, help="files of the patched pair")
    parser.add_argument("--frozen-top", required=True)
    parser.add_argument("--patched-top", required=True)
    parser.add_argument("--out", required=True)
    miter(parser.parse_args())


if __name__ == "__main__":
    main()
