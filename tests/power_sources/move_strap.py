#!/usr/bin/env python3
# ============================================================================
# move_strap.py : routed DEF with one met5 strap moved
# ============================================================================

import re
import sys

PITCH = 54400

if len(sys.argv) != 3:
    sys.exit("usage: move_strap.py ROUTED_DEF DAMAGED_DEF")

stripe = re.compile(r"( met5 \d+ \+ SHAPE STRIPE \( -?\d+ )(-?\d+)( \) \( -?\d+ )(-?\d+)( \))")
with open(sys.argv[1]) as source, open(sys.argv[2], "w") as target:
    moved = False
    for line in source:
        match = stripe.search(line)
        if match and not moved:
            y = int(match.group(2)) + PITCH
            line = line[:match.start()] + f"{match.group(1)}{y}{match.group(3)}{y}{match.group(5)}" + line[match.end():]
            moved = True
        target.write(line)

if not moved:
    sys.exit("move_strap.py: no met5 stripe found")
