..  ==========================================================================
..  r16_version_2.rst : closure and sign-off of version 2 in full layers
..  ==========================================================================

================================================
Run 16: Closure of Version 2 in Full Layers
================================================

1. Setup
========

Version 2 in full layers, ``pac_v2``, is built by ``make v2-final`` in
build/pac_v2 from the frozen RTL with the low-power patches and then the
metal change's register-file patch, synthesis with inferred clock gates,
the low-power revision's flow with the revision's settings and hooks
(``v2/``), and the next stepping's two ECO rounds. The changes against the
low-power revision's flow are four settings or hooks: a pin-edge search of
up to three routing cells (``pin_edge_steps``), chains ordered by clock
gate (``scan_order gate``), a hook before the clock tree that lets small
inferred gates drive their flops directly (``v2/direct_drive.tcl``), and a
hook after the tree's repairs (``v2/post_cts.tcl``) that repairs test pins
with the case analysis lifted, builds the core reset's buffers again, sizes
the drivers of the SRAMs' tied-off inputs and places the spare groups. The
comparison is the low-power revision as signed off in run 14 and released
in release 1.3 (build/signoff/pac_lp).

The layout of commit 0c22080 was signed off by a whole run with 10 jobs in
15 min 1 s, and ``make v2-checks`` passed on it in 8 min 47 s. The figures
below come from those runs, from ``scripts/check_floorplan.py``,
``scripts/layout_cell_classes.py`` and ``scripts/power_by_unit.py`` on both
layouts and sign-off folders, and from each sign-off run's endpoint tables.
The scan links, the hold buffers by endpoint pin and the clock cells below
inferred gates were counted by a script outside the repository that reads
the same DEFs and chain tables, and gives run 14's figures again on
``pac_lp``.

2. What failed on the way
=========================

Direct drive after the tree. The first hook removed the subtree below each
small gate after the tree was built. The flops below those gates then took
their clock early, and the tree builder's estimate of the skew of ``clk``
rose from 223 to 378 ps. Its own repair of the tree took the round back.
The gates are now chosen before the tree and their nets kept, so that the
builder balances each gate with the delay of its own net. The tree builder
of this flow has no option that leaves a net out of the build.

Pin edges in the channels. The revision's core is 2,608.48 um tall, inside
the band where the base's search stops with an error. Stepping further into
the channel placed both rows, but channels B and C then held 16% less row
area, and the west strip routed at 65.7%, over its 65% cap. A lower
placement density target (0.56) left the strip at 65.8% and cost setup
slack, so it was dropped. The search now tries one routing cell away from
the channel first, into the row's 20 um gap, and both rows clear there:

::

    floorplan: row 2 pin edge at 1178.16 um, 1 routing cells away from its channel
    floorplan: row 4 pin edge at 170.76 um, 1 routing cells away from its channel

Core reset. On that layout the closing rounds read -0.727 ns of setup, a
recovery check at the lanes' ``first_lag`` registers. Placement had
buffered the core reset as chains of up to 30 buffers, whose far end reached
lane 3 at 14.01 ns against 13.48 ns required, and setup repair took back its
change there. Building the reset's buffers again on the final placement and
repairing setup once more put the worst reset arrival at 11.99 ns (+1.53 ns
at the tree). The repair added 1,068 cells at the tree (5,639 um2, 1.13 mW),
which appear as the new setup repair class in section 4.

Spare padding. The groups are placed by the spares revision's script, which
sees cell outlines only, and one spare NAND stood beside a tie cell inside
its one-site padding (``DPL-0033``). The spares alone are now legalized, with
every other cell locked.

Tied-off SRAM inputs. The first whole run failed one group:

::

    FAIL  electrical   15 of 19 items passed
          fail slew/func/ss_100C_1v60: 8 pins over; worst u_tbank0.u_macro/addr1[1] 1.657 ns (at most 1)
    SIGNOFF FAIL pac_v2 (not signed off): 29 passed; failed: electrical

A ``buf_2`` drove the tied-off port 1 inputs of two SRAMs over 1,035 um.
Timing sees a constant on that net, so no repair touches it. Every buffer
that drives a tied-off SRAM input is now a ``buf_16`` (6 buffers), and the
electrical group passed alone before the second whole run.

3. Sign-off
===========

The second whole run passed:

::

    PASS  slack        45 of 45 items passed
    PASS  electrical   19 of 19 items passed
    PASS  goals        7 of 7 items passed
    SIGNOFF PASS pac_v2: 30 passed; not applicable: rebuilt, levels, faults, record

The record group wrote the revision's 22 figures to runs/signoff.csv, so
later runs compare with them. Its figures against the low-power
revision's are listed below.

==============================================  ==================  ==================
Figure                                          pac_lp              pac_v2
==============================================  ==================  ==================
Setup slack, ss                                 +0.495 ns           +0.440 ns
Hold slack, ff                                  +0.092 ns           +0.088 ns
Standard-cell power, goal window (<= 95 mW)     87.202 mW           87.446 mW
Block power (estimate)                          148.23 mW           148.45 mW
Die                                             1,762.26 x          1,759.04 x
                                                2,635.68 um         2,630.24 um
Die area (4.59 to 4.66 mm2), height over width  4.645 mm2, 1.496    4.627 mm2, 1.495
Utilization, routed                             54.2%               54.8%
Hold-buffer area                                0.809%              0.396%
Insertion / skew of ``clk``, ss, flops          3.939 / 0.373 ns    3.897 / 0.375 ns
Clock pin slew, tt (<= 150 ps)                  98.6 ps             107.0 ps
Worst transition, data / clock, ss              0.848 / 0.230 ns    0.849 / 0.258 ns
Static drop, VDD / VSS (estimate)               0.29% / 0.26%       0.22% / 0.23%
Idle over busy, standard cells                  2.6%                2.9%
==============================================  ==================  ==================

The project's clock-tree check, which counts the SRAM clock pins too,
gives 3.818 ns of insertion and 0.348 ns of skew for ``pac_v2``. Every
check of ``make v2-checks`` passed: floorplan and scan targets, pin table,
clock tree at every pin in both modes and every corner, hold area, the scan
shift simulation through all 14 chains (13,346 flops, the 76 spare flops
left out by name), idle power, feed points, spare groups, four-state
simulation, equivalence of the synthesized and final netlists with the
patched RTL, and the stack's checks with their wrong stacks.

4. Layout cells
===============

4.1 Local density
-----------------

The trial placement and the routed layout give these densities by region.

======================  ========  ========  =========  =========
Region (% of rows)      pac_lp    pac_v2    pac_lp     pac_v2
                        placed    placed    routed     routed
======================  ========  ========  =========  =========
West strip              57.6      58.4      61.1       61.6
Channel A               43.8      45.0      46.0       47.0
Channel B               45.2      45.5      47.9       47.7
Channel C               53.7      54.6      55.9       57.0
Utilization             51.3      52.1      54.2       54.8
======================  ========  ========  =========  =========

The west strip is 10,171 um2 smaller than the low-power revision's and
channel A 7,733 um2, because the core is 5.4 um lower and 3.2 um narrower.

4.2 Classes
-----------

The cells that the layout added, by class, are listed below (run 14,
section 6.1, gives the method).

=================  ======  ======  ======  ======  =======  ======
Class              pac_lp  pac_lp  pac_lp  pac_v2  pac_v2   pac_v2
                   cells   um2     mW      cells   um2      mW
=================  ======  ======  ======  ======  =======  ======
Clock tree         2,895   29,575  20.68   2,810   28,490   20.68
Hold repair        1,435   6,412   0.23    712     3,131    0.10
Port buffers       257     1,389   0.08    235     1,375    0.08
Placement repair   7,411   42,148  9.76    6,577   39,145   9.33
Transition repair  759     6,020   1.12    672     5,751    0.85
Setup repair       0       0       0.00    1,068   5,639    1.13
Logic rebuild      1,379   9,255   0.53    1,371   8,871    0.54
Antenna buffers    106     1,107   0.04    106     1,052    0.03
Tie copies         524     1,967   0.00    566     2,125    0.00
Scan stitch        14      113     0.00    14      115      0.00
Spare cells        0       0       0.00    494     4,992    0.00
Total              14,780  97,985  32.44   14,625  100,685  32.74
=================  ======  ======  ======  ======  =======  ======

The 532 spare cells are the 494 of their own row and the 38 group tie
cells among the tie copies.

4.3 The three classes with a cause
----------------------------------

The classes of run 14, section 6.5, before and after, are listed below.

==============================================  ======  ======  ======  ======  ======  ======
Class                                           pac_lp  pac_lp  pac_lp  pac_v2  pac_v2  pac_v2
                                                cells   um2     mW      cells   um2     mW
==============================================  ======  ======  ======  ======  ======  ======
Hold buffers on scan links across gates         715     3,223   0.087   22      116     0.001
Clock cells below inferred gates                948     9,114   0.789   844     8,190   0.784
Test-pin cells added by the closing rounds      35      225     0.000   27      163     0.000
==============================================  ======  ======  ======  ======  ======  ======

Ordered by gate, 267 of the 13,332 scan links cross between clock nets,
against 3,028 of 13,331 in the low-power revision, and the hold buffers on
scan data fell from 720 to 39. 40 inferred gates of 8 or 9 flops, loaded
with 23.0 to 34.8 fF by the estimate, drive their flops directly, and
sign-off reads 107.0 ps at the worst register clock pin at tt_025C_1v80.
The other 215 inferred gates keep a subtree of 844 cells, so this class
fell by 104 cells. The repair after the tree with the case analysis lifted
added 9 cells to the ``scan_en`` tree, and the closing rounds still added
27 on extracted wires, so that class is reduced, not removed.

Trial layouts from the same placement found the cause of the rest. Nets
held constant by the case analysis carry no wire estimate, and lifting the
case analysis does not estimate them again, so the repair read the test
pins' nets without their wires. The test pin of
``g_lane[0].u_peak.clockgate$_1`` read 0.98 ns on the estimate after the
tree and 1.20 ns routed at ss_100C_1v60. The trials are listed below; the
first row is the signed-off layout.

=========================================  ========  ==========  =========  ===========
Repair after the tree, case lifted         Setup at  Test-pin    Test pins  Hold buffers
                                           closing   cells of    over       in all
                                           rounds    closing     0.85 ns
                                                     rounds      routed
=========================================  ========  ==========  =========  ===========
before the reset rebuild, no new estimate  +0.357    27          333        712
last, no new estimate                      +0.259    30          319        817
last, wires estimated again                +0.231    18          101        912
as above, then the test nets alone again   +0.208    5           24         901
with a 25% slew margin
=========================================  ========  ==========  =========  ===========

Estimating the wires again removes most of the class, and a margin on the
test nets alone removes nearly all of it, but in those layouts setup at the
closing rounds fell by 0.13 to 0.15 ns and the hold buffers at SRAM inputs
rose from 201 to 428 and 437 (289 with the repair moved alone), for a cause
that was not traced. The signed-off layout keeps the first row, and the
change is left for the next layout of the revision.

4.4 Hold buffers by endpoint pin
--------------------------------

The hold buffers split by the pin they delay as follows.

============================================  ======  ======
Endpoint pin                                  pac_lp  pac_v2
============================================  ======  ======
Scan data, flops under different clock gates  715     22
Scan data, flops under one clock gate         5       17
SRAM inputs                                   352     201
Flop data                                     336     257
Output ports                                  0       171
Other                                         27      44
Total                                         1,435   712
============================================  ======  ======

167 of the 171 buffers at output ports reach ``corr_data``. The
``u_update.corr_data`` registers take their clock 0.04 to 0.07 ns before
the reference arrival at ff_n40C_1v95, where the low-power revision's took
it up to 0.04 ns after, and output hold is timed from that reference.

4.5 Hold buffers at the output ports
------------------------------------

``make v2-port-hold-trace`` (``scripts/port_hold_trace.tcl``) reads the
signed-off layout with the views' extraction in the layout tool's timer,
one corner and mode a session, and gives each output port's hold slack,
the hold buffers on its worst hold path and their cell delay. It was run
after release 1.4 on the layout that the release run rebuilt (its netlists
and DEFs are SHA-256 identical to run 16's). Slack less the buffers'
delay estimates each port's slack without them; the wires and loads
would change too.

=============  ==========================  ================================
Corner         Ports with hold buffers     Worst slack without them (ns)
=============  ==========================  ================================
ff_n40C_1v95   66 of 72 (171 buffers)      +0.065 (``corr_data[4]``)
tt_025C_1v80   66 of 72 (171 buffers)      +0.212 (``corr_data[4]``)
ss_100C_1v60   66 of 72 (171 buffers)      +0.438 (``corr_data[4]``)
=============  ==========================  ================================

The shift mode gives the same figures as the functional mode, since both
time the outputs with a minimum delay of 0 from the same reference. At
ff_n40C_1v95, 37 of the 66 ports would have less than 0.1 ns without their
buffers, and none less than zero. By their names in the stage databases,
38 of the 171 buffers come from the hold repair after the tree, whose
margin is 0.1 ns on placement estimates, and 133 from the repair at global
route, whose margin is 0.05 ns on global-route estimates. The buffers
therefore answer the flow's hold margins on paths of one register and one
output buffer (0.28 ns from clock to port) that start on an early branch;
by this estimate no port would miss hold at sign-off without them. The
margins were not changed for this layout, and sign-off itself was not run
on a layout without the buffers. The timer's reference register at
ff_n40C_1v95 is ``g_lane[4].u_lane.g_mac[13].prod_carry[10]`` in this
session and ``g_lane[2].u_lane.g_mac[6].prod_sum[11]`` in the constraints
that sign-off wrote at that corner, so sign-off's own slack at these ports
differs from the table; the cause of that difference was not traced.

5. Power
========

Sign-off's power over the goal's window at tt_025C_1v80, split by
``scripts/power_by_unit.py``, is listed below by group.

==========================================  ======  ======  ======
Group (mW)                                  pac_lp  pac_v2  Change
==========================================  ======  ======  ======
Clock tree                                  21.36   21.37   +0.00
Flops                                       35.35   35.44   +0.09
Logic                                       19.25   19.12   -0.13
Layout buffers                              11.23   11.51   +0.28
Standard cells                              87.20   87.45   +0.24
SRAMs (estimate)                            61.03   61.01   -0.02
Block                                       148.23  148.45  +0.22
==========================================  ======  ======  ======

The register file gains 0.37 mW with REJECTED and its flop. Three
``antload`` cells of the tree hang on clock nets with no output, and the
breakdown script stops on them as clock cells. For this table they were
counted as layout buffers (19 nW in all), and the script was not changed.

6. Worst paths
==============

The worst paths of each mode come from the sign-off runs' endpoint tables,
setup at ss_100C_1v60 and hold at ff_n40C_1v95.

=====  ===========  =======  =======  ================================  ================================
Mode   Check        pac_lp   pac_v2   pac_v2 startpoint                 pac_v2 endpoint
=====  ===========  =======  =======  ================================  ================================
func   setup        +0.495   +0.440   ``g_lane[0].u_peak.rest[30]``     ``g_lane[0].u_peak.quotient[0]``
func   hold         +0.092   +0.088   ``u_reset_seen.stage2``           ``u_regport.u_ack_sync.stage2``
shift  setup        +1.879   +2.792   ``u_regport.hold_addr[5]``        ``u_regs.start1_reg[3]``
shift  hold         +0.092   +0.091   ``s_axis_tdata[10]``              ``u_capture.data_q[10]``
shift  scan hold    +0.100   +0.111   ``u_update.line_gain[0]``         ``u_sched.g_lane[3].next_pair[0]``
func   gate enable  +1.207   +0.499   ``g_lane[3].u_lane.last_a``       ``g_lane[3].u_gate_lane.u_cell``
=====  ===========  =======  =======  ================================  ================================

7. Not checked
==============

- The 171 hold buffers at output ports were traced to the flow's hold
  margins (section 4.5), but a layout with smaller margins at the output
  ports was not tried, and sign-off was not run without the buffers.
- The fix for the test-pin class (section 4.3) was tried on trial layouts
  only, and the rise of the SRAM-input hold buffers in them was not traced.
- The setup repair after the core reset was rebuilt added 1,068 cells and
  1.13 mW. A layout without that repair, leaving setup to the route stage,
  was not tried.
- The clock-tree check of run 14 with the SRAM clock pins was not run on
  the low-power revision again, so the insertion of section 3 compares
  sign-off's flop rows.
