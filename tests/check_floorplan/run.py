#!/usr/bin/env python3
# ============================================================================
# run.py : damaged placements that the floorplan check must reject
# ============================================================================

import argparse
import os
import re
import subprocess
import sys


# ----------------------------------------------------------------------------
# Damage
# ----------------------------------------------------------------------------

def rotate_macro(text):
    pattern = re.compile(r"^(\s*- \S+ sky130_sram_\S+ .*\( -?\d+ -?\d+ \) )(\S+)( ;)$", re.M)
    found = pattern.search(text)
    return pattern.sub(lambda m: m.group(1) + "E" + m.group(3), text, count=1) if found else None


def cell_in_halo(text):
    macro = re.search(r"^\s*- \S+ sky130_sram_\S+ .*\( (-?\d+) (-?\d+) \) \S+ ;$", text, re.M)
    cell = re.compile(r"^(\s*- \S+ sky130_fd_sc_hd__(?!tap)\S+ .*PLACED \( )(-?\d+) (-?\d+)( \) \S+ ;)$", re.M)
    if not macro or not cell.search(text):
        return None
    x = int(macro.group(1)) - 4000
    y = int(macro.group(2)) + 100000
    return cell.sub(lambda m: f"{m.group(1)}{x} {y}{m.group(4)}", text, count=1)


def cell_in_column_gap(text):
    macros = [(int(x), int(y)) for x, y in
              re.findall(r"^\s*- \S+ sky130_sram_\S+ .*\( (-?\d+) (-?\d+) \) \S+ ;$", text, re.M)]
    cell = re.compile(r"^(\s*- \S+ sky130_fd_sc_hd__(?!tap)\S+ .*PLACED \( )(-?\d+) (-?\d+)( \) \S+ ;)$", re.M)
    columns = sorted({x for x, _ in macros})
    if len(columns) < 2 or not cell.search(text):
        return None
    x = columns[1] - 20000
    y = macros[0][1] + 100000
    return cell.sub(lambda m: f"{m.group(1)}{x} {y}{m.group(4)}", text, count=1)


def pin_on_wrong_edge(text):
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    pattern = re.compile(r"(- s_axis_tvalid \+ NET .*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \))", re.S)
    if not die or not pattern.search(text):
        return None
    x = (int(die.group(1)) + int(die.group(3))) // 2
    y = int(die.group(4))
    return pattern.sub(lambda m: f"{m.group(1)}{x} {y}{m.group(4)}", text, count=1)


def broken_chain(text):
    pattern = re.compile(r"^(\s*- \S+ .*?)( \( \S+ SCD \))", re.M)
    return pattern.sub(lambda m: m.group(1), text, count=1) if pattern.search(text) else None


def crowded_channel(text):
    macros = [(int(x), int(y)) for x, y in
              re.findall(r"^\s*- \S+ sky130_sram_\S+ .*\( (-?\d+) (-?\d+) \) \S+ ;$", text, re.M)]
    rows = [int(y) for y in re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+) ", text, re.M)]
    if not macros or not rows:
        return None
    x0, bottom = min(macros, key=lambda m: (m[1], m[0]))
    y0, y1 = min(rows), bottom - 20000
    cell = re.compile(r"^(\s*- \S+ sky130_fd_sc_hd__(?!tap)\S+ .*PLACED \( )(-?\d+) (-?\d+)( \) \S+ ;)$", re.M)
    moved = [0]

    def move(match):
        if moved[0] >= 12000:
            return match.group(0)
        step = moved[0]
        moved[0] += 1
        x = x0 + (step % 120) * 5000
        y = y0 + (step // 120 % max(1, (y1 - y0) // 2720)) * 2720
        return f"{match.group(1)}{x} {y}{match.group(4)}"

    return cell.sub(move, text)


# Nineteen rows fewer under the south channel take a core sized for 55% to
# about 57.7%, the utilization of the layout that the loose check passed.
def short_core(text):
    rows = re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+) ", text, re.M)
    if len(rows) < 100:
        return None
    bottom = min(int(y) for y in rows)
    cut = bottom + 19 * 2720

    def drop(match):
        return "" if int(match.group(1)) < cut else match.group(0)

    return re.sub(r"^ROW \S+ \S+ -?\d+ (-?\d+) .*\n", drop, text, flags=re.M)


def register_flop_on_clk(text):
    register_net = re.search(r"^(\s*- reg_clk \( PIN reg_clk \).*?;)$", text, re.M | re.S)
    core_net = re.search(r"^(\s*- clk \( PIN clk \))", text, re.M)
    if not register_net or not core_net:
        return None
    pin = re.search(r" \( (\S+) CLK \)", register_net.group(1))
    if not pin:
        return None
    moved = register_net.group(1).replace(pin.group(0), "", 1)
    text = text[:register_net.start(1)] + moved + text[register_net.end(1):]
    core_net = re.search(r"^(\s*- clk \( PIN clk \))", text, re.M)
    return text[:core_net.end(1)] + pin.group(0) + text[core_net.end(1):]


def signal_on_met5(settings_text):
    pattern = re.compile(r"^(\s*set\s+signal_layers\s+)\S+", re.M)
    return pattern.sub(lambda m: m.group(1) + "met1-met5", settings_text, count=1) \
        if pattern.search(settings_text) else None


CASES = [
    ("rotated_macro", rotate_macro, "macro orientation"),
    ("cell_in_halo", cell_in_halo, "halos"),
    ("cell_in_column_gap", cell_in_column_gap, "column gap"),
    ("pin_on_wrong_edge", pin_on_wrong_edge, "pin edges"),
    ("crowded_channel", crowded_channel, "density"),
    ("short_core", short_core, "utilization"),
    ("broken_chain", broken_chain, "chain structure"),
    ("register_flop_on_clk", register_flop_on_clk, "chain structure"),
]


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def run_check(command, def_file, settings=None):
    command = list(command)
    if settings:
        command[command.index("--settings") + 1] = settings
    result = subprocess.run(command + ["--def", def_file], capture_output=True, text=True)
    status = {}
    for line in result.stdout.splitlines():
        verdict, name = line[:4], line[6:28].strip()
        if verdict in ("PASS", "FAIL") and status.get(name) != "FAIL":
            status[name] = verdict
    return result.returncode, status, result.stdout


def expect_failure(name, command, def_file, check, baseline, settings=None):
    code, status, output = run_check(command, def_file, settings)
    if baseline.get(check) != "PASS":
        print(f"FAIL  {name}: '{check}' does not pass on the clean placement, so the case proves nothing")
        return False
    if code == 1 and status.get(check) == "FAIL":
        print(f"PASS  {name}: '{check}' fails as it must")
        return True
    print(f"FAIL  {name}: exit {code}, '{check}' reads {status.get(check)}")
    print(output)
    return False


def main():
    parser = argparse.ArgumentParser(description="Damage a placed DEF and expect the floorplan check to fail.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--cases", help="comma-separated case names; all by default")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    arguments = parser.parse_args()
    command = [word for word in arguments.command if word != "--"]
    if "--settings" not in command:
        print("FAIL  the check command has no --settings")
        return 1

    with open(arguments.def_file) as handle:
        text = handle.read()
    os.makedirs(arguments.out, exist_ok=True)

    code, baseline, output = run_check(command, arguments.def_file)
    if code not in (0, 1):
        print(f"FAIL  the check crashed on the clean placement (exit {code})")
        print(output)
        return 1

    names = [case[0] for case in CASES] + ["signal_on_met5"]
    chosen = arguments.cases.split(",") if arguments.cases else names
    unknown = [name for name in chosen if name not in names]
    if unknown:
        print(f"FAIL  unknown cases: {', '.join(unknown)}")
        return 1

    passed = True
    for name, damage, check in CASES:
        if name not in chosen:
            continue
        damaged = damage(text)
        if damaged is None or damaged == text:
            print(f"FAIL  {name}: the placement has nothing to damage")
            passed = False
            continue
        path = os.path.join(arguments.out, f"{name}.def")
        with open(path, "w") as handle:
            handle.write(damaged)
        passed &= expect_failure(name, command, path, check, baseline)

    if "signal_on_met5" not in chosen:
        return 0 if passed else 1

    settings = command[command.index("--settings") + 1]
    with open(settings) as handle:
        damaged = signal_on_met5(handle.read())
    if damaged is None:
        print("FAIL  signal_on_met5: the settings name no signal layers")
        passed = False
    else:
        path = os.path.join(arguments.out, "settings_met5.tcl")
        with open(path, "w") as handle:
            handle.write(damaged)
        passed &= expect_failure("signal_on_met5", command, arguments.def_file, "routing layers", baseline, path)

    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
