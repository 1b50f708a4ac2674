#!/usr/bin/env python3
# ============================================================================
# damage_port_gate.py : routed netlist copy with one gate changed
# ============================================================================

import argparse
import re
import sys

# Pairs of cells with the same pins and another function.
SWAPS = {"and2": "or2", "or2": "and2", "nand2": "nor2", "nor2": "nand2",
         "and3": "or3", "or3": "and3", "a21o": "o21a", "o21a": "a21o",
         "a21oi": "o21ai", "o21ai": "a21oi"}
PASS_THROUGH = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|dlygate\w*|dlymetal\w*)_\d+$")
INSTANCE = re.compile(r"^(\s*)(sky130_fd_sc_hd__\w+)(\s+\S+\s*\()(.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\S+?)\s*\)")
OUTPUT_PINS = {"X", "Y"}


def fail(message):
    print(f"damage_port_gate: {message}", file=sys.stderr)
    sys.exit(1)


def output_bits(text):
    bits = []
    for match in re.finditer(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", text, re.M):
        high, low, name = match.groups()
        if high is None:
            bits.append(name)
        else:
            for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                bits.append(f"{name}[{index}]")
    return bits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    # Driver of every net, and the input of each buffer
    driver = {}
    for match in INSTANCE.finditer(text):
        pins = dict(CONNECTION.findall(match.group(4)))
        for pin in OUTPUT_PINS & pins.keys():
            driver[pins[pin]] = (match, pins)

    # The first gate behind the buffers of an output port is changed, so that
    # the fault shows within a cycle and the proof of a difference stays short.
    for port in output_bits(text):
        net = port
        while net in driver and PASS_THROUGH.match(driver[net][0].group(2)):
            net = driver[net][1].get("A")
        if net not in driver:
            continue
        match = driver[net][0]
        kind = re.match(r"^sky130_fd_sc_hd__(\w+?)_(\d+)$", match.group(2))
        if kind and kind.group(1) in SWAPS:
            break
    else:
        fail(f"{args.netlist} has no gate of a swappable kind behind an output port")

    into = f"sky130_fd_sc_hd__{SWAPS[kind.group(1)]}_{kind.group(2)}"
    text = text[:match.start()] + match.group(1) + into + match.group(3) + match.group(4) + ");" \
        + text[match.end():]
    with open(args.output, "w") as target:
        target.write(text)
    print(f"damage_port_gate: {match.group(3).strip(' (')} behind {port} changed "
          f"from {match.group(2)} to {into}")


if __name__ == "__main__":
    main()
