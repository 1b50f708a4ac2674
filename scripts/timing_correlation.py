#!/usr/bin/env python3
# ============================================================================
# timing_correlation.py : layout timer against sign-off at the same endpoints
# ============================================================================

import argparse
import csv
import os
import re
import sys

SETUP_TYPES = {"setup", "recovery", "output setup"}
HOLD_TYPES = {"hold", "removal", "output hold"}


def fail(message):
    print("timing_correlation: ERROR " + message)
    sys.exit(2)


# ----------------------------------------------------------------------------
# Sign-off tables
# ----------------------------------------------------------------------------

def read_signoff(path):
    slacks = {"setup": {}, "hold": {}}
    reference = {}
    if not os.path.isfile(path):
        fail("missing " + path)
    with open(path) as text:
        for number, line in enumerate(text, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack":
                if len(fields) < 6:
                    fail("%s:%d: short slack row" % (path, number))
                check = "setup" if fields[2] in SETUP_TYPES else "hold" if fields[2] in HOLD_TYPES else None
                if check is None:
                    fail("%s:%d: unknown check %s" % (path, number, fields[2]))
                try:
                    slack = float(fields[4])
                except ValueError:
                    fail("%s:%d: unreadable slack %s" % (path, number, fields[4]))
                endpoint = fields[5]
                if endpoint not in slacks[check] or slack < slacks[check][endpoint]:
                    slacks[check][endpoint] = slack
            elif fields[0] == "sdc" and len(fields) > 1 and fields[1] == "set_input_delay":
                match = re.search(r"-clock\tclocks:(\S+)\t.*-reference_pin\tpins:([^\t]+)", line)
                if match:
                    reference[match.group(1)] = match.group(2)
    if not slacks["setup"] or not slacks["hold"]:
        fail("no slack rows in " + path)
    return slacks, reference


def read_signoff_slews(path):
    slews = {}
    if not os.path.isfile(path):
        fail("missing " + path)
    with open(path) as text:
        for line in text:
            match = re.match(r"^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)", line)
            if match:
                slews[match.group(1)] = float(match.group(3))
    if not slews:
        fail("no slew rows in " + path)
    return slews


def read_layout_slews(folder, corner):
    slews = {}
    path = os.path.join(folder, "slew.tsv")
    if not os.path.isfile(path):
        fail("missing " + path)
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                fail("%s:%d: unparsed line" % (path, number))
            if fields[0] == corner:
                slews[fields[1]] = max(float(fields[2]), slews.get(fields[1], 0.0))
    return slews


def read_sinks(path):
    sinks = {}
    with open(path) as text:
        for line in text:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "sink":
                sinks.setdefault(fields[1], {})[fields[2]] = float(fields[3])
    return sinks


# ----------------------------------------------------------------------------
# Layout tables
# ----------------------------------------------------------------------------

def read_layout(folder, corner):
    slacks = {"setup": {}, "hold": {}}
    path = os.path.join(folder, "slack.tsv")
    if not os.path.isfile(path):
        fail("missing " + path)
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or fields[0] not in slacks:
                fail("%s:%d: unparsed line" % (path, number))
            if fields[1] == corner:
                slack = float(fields[3])
                table = slacks[fields[0]]
                if fields[2] not in table or slack < table[fields[2]]:
                    table[fields[2]] = slack
    reference = {}
    path = os.path.join(folder, "reference.tsv")
    if not os.path.isfile(path):
        fail("missing " + path)
    with open(path) as text:
        for line in text:
            fields = line.rstrip("\n").split("\t")
            if not line.startswith("#") and len(fields) == 6 and fields[1] == corner:
                reference[fields[0]] = (fields[2], float(fields[5]))
    if not slacks["setup"] or not slacks["hold"]:
        fail("no %s rows in %s" % (corner, folder))
    return slacks, reference


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def compare(layout, signoff, window):
    worst = min(signoff.values())
    shared = [name for name in signoff if name in layout and signoff[name] <= worst + window]
    if not shared:
        fail("no shared endpoints within %.2f ns of the worst" % window)
    differences = sorted(layout[name] - signoff[name] for name in shared)
    optimistic = max(shared, key=lambda name: layout[name] - signoff[name])
    return {
        "signoff_worst": worst,
        "layout_worst": min(layout.values()),
        "endpoints": len(shared),
        "mean": sum(differences) / len(differences),
        "p99": differences[min(len(differences) - 1, int(0.99 * len(differences)))],
        "max": differences[-1],
        "max_endpoint": optimistic,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off's timing folder")
    parser.add_argument("--layout", required=True, action="append",
                        help="LABEL=FOLDER of timing_correlation.tcl, with MODE and CORNER in the folder name")
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--corners", default="ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95")
    parser.add_argument("--setup-window", type=float, default=1.0)
    parser.add_argument("--hold-window", type=float, default=0.5)
    parser.add_argument("--slew-reference", help="FOLDER of timing_correlation.tcl with sign-off's extraction,"
                        " whose slews over half its worst the --layout views are set against")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rows = []
    slew_rows = []
    extraction_rows = []
    for mode in args.modes.split():
        for corner in args.corners.split():
            path = os.path.join(args.signoff, mode, corner, "sta.tsv")
            signoff, signoff_reference = read_signoff(path)
            sinks = read_sinks(path)
            for item in args.layout:
                if "=" not in item:
                    fail("--layout needs LABEL=FOLDER, not " + item)
                label, folder = item.split("=", 1)
                folder = folder.replace("MODE", mode).replace("CORNER", corner)
                layout, layout_reference = read_layout(folder, corner)
                signoff_slews = read_signoff_slews(os.path.join(args.signoff, mode, corner, "max_slew.rpt"))
                layout_slews = read_layout_slews(folder, corner)
                if args.slew_reference:
                    reference_folder = args.slew_reference.replace("MODE", mode).replace("CORNER", corner)
                    reference_slews = read_layout_slews(reference_folder, corner)
                    if not reference_slews:
                        fail("no slew in " + reference_folder)
                    floor = 0.5 * max(reference_slews.values())
                    pins = [pin for pin in reference_slews if pin in layout_slews and reference_slews[pin] >= floor]
                    ratios = sorted(layout_slews[pin] / reference_slews[pin] for pin in pins)
                    worst = max(pins, key=lambda pin: reference_slews[pin])
                    extraction_rows.append([mode, corner, label, len(pins), "%.3f" % reference_slews[worst],
                                            "%.3f" % layout_slews[worst], worst, "%.3f" % ratios[0],
                                            "%.3f" % ratios[len(ratios) // 100], "%.3f" % ratios[-1]])
                # Port 1 of each SRAM is tied off. This timer gives a constant
                # net no transition, and sign-off reads it as switching.
                shared = [pin for pin in signoff_slews if pin in layout_slews
                          and not re.search(r"/(addr1|csb1|clk1)\b", pin)]
                if not shared:
                    fail("no pin of %s/%s max_slew.rpt in %s" % (mode, corner, folder))
                ratios = sorted(layout_slews[pin] / signoff_slews[pin] for pin in shared if signoff_slews[pin] > 0.05)
                worst = max(shared, key=lambda pin: signoff_slews[pin])
                slew_rows.append([mode, corner, label, len(shared), "%.3f" % signoff_slews[worst],
                                  "%.3f" % layout_slews[worst], worst,
                                  "%.3f" % ratios[0] if ratios else "", "%.3f" % ratios[-1] if ratios else ""])
                for check, window in (("setup", args.setup_window), ("hold", args.hold_window)):
                    figures = compare(layout[check], signoff[check], window)
                    clk = sinks.get("clk", {})
                    mean = sum(clk.values()) / len(clk) if clk else float("nan")
                    layout_pin = layout_reference.get("clk", ("", 0.0))[0]
                    offset = clk.get(layout_pin, float("nan")) - mean
                    rows.append([mode, corner, label, check,
                                 "%+.3f" % figures["signoff_worst"], "%+.3f" % figures["layout_worst"],
                                 figures["endpoints"], "%+.3f" % figures["mean"], "%+.3f" % figures["p99"],
                                 "%+.3f" % figures["max"], figures["max_endpoint"],
                                 signoff_reference.get("clk", ""), layout_pin, "%+.4f" % offset])

    header = ["mode", "corner", "layout_view", "check", "signoff_worst_ns", "layout_worst_ns",
              "shared_endpoints", "mean_difference_ns", "p99_difference_ns", "max_difference_ns",
              "max_difference_endpoint", "signoff_reference", "layout_reference",
              "layout_reference_offset_in_signoff_ns"]
    with open(args.out, "w", newline="") as table:
        writer = csv.writer(table, delimiter="\t", lineterminator="\n")
        writer.writerow(header)
        writer.writerows(rows)
    with open(re.sub(r"\.tsv$", "", args.out) + "_slew.tsv", "w", newline="") as table:
        writer = csv.writer(table, delimiter="\t", lineterminator="\n")
        writer.writerow(["mode", "corner", "layout_view", "shared_pins", "signoff_worst_ns", "layout_at_that_pin_ns",
                         "pin", "least_layout_over_signoff", "most_layout_over_signoff"])
        writer.writerows(slew_rows)
    if args.slew_reference:
        with open(re.sub(r"\.tsv$", "", args.out) + "_extraction.tsv", "w", newline="") as table:
            writer = csv.writer(table, delimiter="\t", lineterminator="\n")
            writer.writerow(["mode", "corner", "layout_view", "pins_over_half_the_worst", "worst_with_signoff_extraction_ns",
                             "layout_at_that_pin_ns", "pin", "least_ratio", "ratio_1st_percentile", "most_ratio"])
            writer.writerows(extraction_rows)
        for row in extraction_rows:
            print("timing_correlation: %-5s %-13s %-14s slew at %d pins over half the worst with sign-off's extraction: worst %s, "
                  "layout %s there, layout over it %s (1st percentile %s) to %s" % tuple(row[0:6] + row[7:10]))
    for row in slew_rows:
        print("timing_correlation: %-5s %-13s %-14s slew at %d SRAM pins: sign-off worst %s, layout %s there, "
              "layout over sign-off %s to %s" % tuple(row[0:6] + row[7:9]))
    for row in rows:
        print("timing_correlation: %-5s %-13s %-14s %-5s sign-off %s layout %s, layout - sign-off mean %s p99 %s max %s"
              % tuple(row[0:6] + row[7:10]))


if __name__ == "__main__":
    main()
