..  ==========================================================================
..  r08_eco.rst : hold and transition ECO of the next stepping
..  ==========================================================================

==================================
Run 08: Next-Stepping ECO
==================================

1. Misses of the base
=====================

The next stepping raises hold uncertainty from 0.04 to 0.06 ns and lowers
the maximum transition from 1.5 to 1.0 ns on every net, clock nets included.
``make eco`` surveyed the routed base of commit 241d6a6 in both modes at the
three corners, each mode and corner in a session of its own with its own
extracted parasitics. The misses found are given below by class. Pins
between 0.95 and 1.0 ns are counted apart, because sign-off read slews up to
3.4% above the layout tool on the same wires, and are repaired as well.

=====================  =======  =======  =======  ========  ========  ========  ========
Class                  func ss  func tt  func ff  shift ss  shift tt  shift ff  Distinct
=====================  =======  =======  =======  ========  ========  ========  ========
Hold (0.06 ns)         0        0        0        0         0         0         0
Data transition        650      0        0        650       0         0         650
Clock transition       0        0        0        0         0         0         0
Data, 0.95 to 1.0 ns   249      0        0        249       0         0         249
=====================  =======  =======  =======  ========  ========  ========  ========

The base's worst hold slack at ff_n40C_1v95 is +0.072 ns at 0.04 ns of
uncertainty, so the extra 20 ps leaves it positive and no hold buffer is
needed. The clock tree, built to 0.2 ns, reads at most 0.25 ns. Every data
miss is at ss_100C_1v60, mostly on long nets of the west strip and on the
scan-enable tree, whose slew sign-off reads with the case analysis lifted.

2. Fixes
========

Cells of the base are locked. Only the nets over 0.95 ns may be buffered and
only their drivers resized, new cells are legalized among the locked ones,
and the nets whose pins changed lose their wires and are routed again. The
first round left one net at 1.001 ns in sign-off: the router had laid again
a neighbour that repair had not touched. A second round of repair, route and
finish now takes every pin that the survey of the first round's layout finds
over 0.95 ns (5 pins, 2 buffers).

=====================  =====  =======  =====
Fix                    Added  Resized  Moved
=====================  =====  =======  =====
Data transition        117    0        0
Antenna repair         9      0        0
Clock transition       0      0        0
Hold                   0      0        0
=====================  =====  =======  =====

The router's antenna repair also placed 7 diodes, which the count leaves
out with fill, taps, decap and the SRAMs. The ECO changed 126 of the base's
70,955 standard-cell instances, 0.178% against the limit of 4%.

3. Results
==========

The figures before and after are given below, from the ECO's own surveys,
its checks and the sign-off run.

================================  =====================  ====================
Figure                            Base under ECO limits  ECO
================================  =====================  ====================
Setup WNS, ss_100C_1v60 (survey)  +0.507 ns              +0.516 ns
Hold WNS, ff_n40C_1v95 (survey)   +0.044 ns              +0.046 ns
Worst data transition, ss         1.299 ns               0.949 ns
Worst clock transition, ss        0.225 ns               0.251 ns
Hold-buffer area                  0.395%                 0.395%
Changed instances                 n/a                    126 (0.178%)
================================  =====================  ====================

The whole sign-off run of ``signoff/pac_eco.toml`` with ``--record`` at
commit 60a8b73 (build/signoff/eco_full1, 1,811 s with 10 jobs) passed 30
checks with the next stepping's limits: setup +0.606 ns at ss_100C_1v60,
hold +0.049 ns at ff_n40C_1v95 after 0.06 ns of uncertainty, no pin over
1.0 ns, and ``frozen`` with ports, pins, pin order, outline, logic, clock
tree and placement kept (126 cells added, none removed, resized or moved,
859 nets rerouted). Static drop is 5.1 mV (0.28%) at the strap ends, and
power 177.0 mW, both estimates on the SRAM's typical-only view.

The ECO's own checks passed on that layout: hold-buffer area 0.395% (limit
2%), the power grid equal to the base's, the changed-instance count, the
clock-tree slew at every pin of the tree in both modes and at each corner,
and the equivalence of the ECO netlist with the RTL. The frozen check
starts from the base's DEF, written from the routed database, because the
sign-off tools cannot read the layout tool's database format.
