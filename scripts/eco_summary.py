#!/usr/bin/env python3
# ============================================================================
# eco_summary.py : ECO misses, fixes and figures by class
# ============================================================================

import argparse
import os
import sys

MODES = ("func", "shift")
CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")
CLASSES = (("hold", "hold"), ("data_transition", "data transition"),
           ("clock_transition", "clock transition"))
FIXES = ("clock_transition", "data_transition", "hold", "setup", "legalization", "antenna")


def fail(message):
    print("eco_summary: ERROR " + message)
    sys.exit(2)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_survey(folder):
    misses = {}
    figures = {}
    for mode in MODES:
        for corner in CORNERS:
            path = os.path.join(folder, f"{mode}_{corner}.tsv")
            if not os.path.exists(path):
                fail(f"{path} is missing")
            with open(path) as text:
                for line in text:
                    if line.startswith("#") or not line.strip():
                        continue
                    fields = line.rstrip("\n").split("\t")
                    if len(fields) != 5:
                        fail(f"{path}: bad line {line.strip()}")
                    row_mode, row_corner, kind, name, value = fields
                    if kind == "figure":
                        figures[(mode, corner, name)] = float(value)
                    else:
                        misses.setdefault(kind, {}).setdefault((mode, corner), {})[name] = float(value)
            for figure in ("setup_slack", "hold_slack", "data_slew", "clock_slew"):
                if (mode, corner, figure) not in figures:
                    fail(f"{path} has no {figure}")
    return misses, figures


def read_table(path):
    rows = []
    with open(path) as text:
        for line in text:
            if line.startswith("#") or not line.strip():
                continue
            rows.append(line.rstrip("\n").split("\t"))
    return rows


# Transitions are rows over the limit, or with near set, the rows between
# the near-miss threshold of the survey and the limit.
def miss_table(misses, lines, max_slew, near=False):
    head = "  ".join(f"{mode} {corner[:2]:<3}" for mode in MODES for corner in CORNERS)
    lines.append(f"  {'class':<18}{head}  distinct")
    total = 0
    for kind, label in CLASSES:
        if near and kind == "hold":
            continue
        found = {}
        for key, rows in misses.get(kind, {}).items():
            found[key] = {name for name, value in rows.items()
                          if kind == "hold" or (value <= max_slew) == near}
        counts = "  ".join(f"{len(found.get((mode, corner), ())):>{len(mode) + 4}}"
                           for mode in MODES for corner in CORNERS)
        distinct = set().union(*found.values()) if found else set()
        total += len(distinct)
        lines.append(f"  {label:<18}{counts}  {len(distinct):>8}")
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base-survey", required=True)
    parser.add_argument("--eco-survey", required=True)
    parser.add_argument("--fixes", required=True, help="change table of the repair stage")
    parser.add_argument("--changes", required=True, help="report of check_eco_changes.py")
    parser.add_argument("--out", required=True)
    parser.add_argument("--max-slew", type=float, default=1.0, help="ns")
    args = parser.parse_args()

    for path in (args.fixes, args.changes):
        if not os.path.exists(path):
            fail(f"{path} is missing")
    base_misses, base_figures = read_survey(args.base_survey)
    eco_misses, eco_figures = read_survey(args.eco_survey)
    lines = []

    # ------------------------------------------------------------------------
    # Misses of the base
    # ------------------------------------------------------------------------

    lines.append("Misses of the base under the next stepping's limits")
    found = miss_table(base_misses, lines, args.max_slew)
    lines.append("")
    lines.append(f"Near misses of the base, repaired too (up to {args.max_slew} ns)")
    miss_table(base_misses, lines, args.max_slew, near=True)

    # ------------------------------------------------------------------------
    # Fixes
    # ------------------------------------------------------------------------

    # The repair stage names the fix of each cell. Cells that only the DEF
    # comparison shows were added by the router's antenna repair.
    fix_of = {}
    for row in read_table(args.fixes):
        fix_of[row[1]] = row[6] if len(row) > 6 else "legalization"
    tally = {fix: {"added": 0, "resized": 0, "moved": 0} for fix in FIXES}
    diodes = 0
    for row in read_table(args.changes):
        kind, name = row[0], row[1]
        if kind == "diode":
            diodes += 1
            continue
        if kind == "removed":
            fail(f"{name} of the base is removed by the ECO")
        tally[fix_of.get(name, "antenna")][kind] += 1
    lines.append("")
    lines.append("Fixes by class")
    lines.append(f"  {'class':<18}{'added':>7}{'resized':>9}{'moved':>7}")
    for fix in FIXES:
        entry = tally[fix]
        label = fix.replace("_", " ")
        lines.append(f"  {label:<18}{entry['added']:>7}{entry['resized']:>9}{entry['moved']:>7}")
    lines.append(f"  antenna diodes added: {diodes}")

    # ------------------------------------------------------------------------
    # Figures
    # ------------------------------------------------------------------------

    lines.append("")
    lines.append("Figures before and after the ECO (ns)")
    lines.append(f"  {'mode':<6}{'corner':<14}{'setup':>16}{'hold':>16}{'data slew':>16}{'clock slew':>16}")
    negative = []
    for mode in MODES:
        for corner in CORNERS:
            cells = []
            for figure in ("setup_slack", "hold_slack", "data_slew", "clock_slew"):
                before = base_figures[(mode, corner, figure)]
                after = eco_figures[(mode, corner, figure)]
                cells.append(f"{before:>7.3f} {after:>7.3f} ")
                if figure in ("setup_slack", "hold_slack") and after < 0:
                    negative.append(f"{figure} {after:.3f} ns in {mode} at {corner}")
            lines.append(f"  {mode:<6}{corner:<14}" + "".join(f"{cell:>16}" for cell in cells))

    lines.append("")
    lines.append("Misses left after the ECO")
    left = miss_table(eco_misses, lines, args.max_slew)
    lines.append("")
    lines.append(f"Near misses left after the ECO (up to {args.max_slew} ns)")
    miss_table(eco_misses, lines, args.max_slew, near=True)

    with open(args.out, "w") as report:
        report.write("\n".join(lines) + "\n")
    for line in lines:
        print("eco: " + line)
    print(f"eco: {found} distinct misses found on the base, {left} left")
    if left > 0 or negative:
        for item in negative:
            print("eco: FAIL " + item)
        print("eco: FAIL")
        sys.exit(1)
    print("eco: PASS")


if __name__ == "__main__":
    main()
