#!/usr/bin/env python3
# ============================================================================
# transition_table.py : worst data and clock transitions of each revision
# ============================================================================

import argparse
import glob
import os
import sys

FIGURES = ("data_slew", "clock_slew")


def fail(message):
    print("transitions: ERROR " + message)
    sys.exit(2)


def read_survey(folder):
    """Worst of each figure over the folder's mode and corner tables."""
    paths = sorted(glob.glob(os.path.join(folder, "*.tsv")))
    if not paths:
        fail(f"no survey tables in {folder}")
    worst = {}
    for path in paths:
        found = set()
        with open(path) as text:
            for number, line in enumerate(text, 1):
                fields = line.rstrip("\n").split("\t")
                if line.startswith("#") or len(fields) < 5 or fields[2] != "figure":
                    continue
                mode, corner, _, figure, value = fields[:5]
                if figure not in FIGURES:
                    continue
                try:
                    value = float(value)
                except ValueError:
                    fail(f"{path}:{number}: {value} is no number")
                found.add(figure)
                if figure not in worst or value > worst[figure][0]:
                    worst[figure] = (value, corner, mode)
        if found != set(FIGURES):
            fail(f"{path} lacks {', '.join(sorted(set(FIGURES) - found))}")
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--revision", action="append", required=True, help="NAME=SURVEY_FOLDER")
    args = parser.parse_args()

    print(f"{'revision':16} {'data pins':28} {'clock pins':28}")
    for entry in args.revision:
        name, _, folder = entry.partition("=")
        if not folder:
            fail(f"{entry} is not NAME=FOLDER")
        worst = read_survey(folder)
        cells = [f"{worst[f][0]:.3f} ns {worst[f][1]} {worst[f][2]}" for f in FIGURES]
        print(f"{name:16} {cells[0]:28} {cells[1]:28}")


if __name__ == "__main__":
    main()
