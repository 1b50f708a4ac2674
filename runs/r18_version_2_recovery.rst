..  ==========================================================================
..  r18_version_2_recovery.rst : recovery of version 2 before its tape-out
..  ==========================================================================

===============================================
Run 18: Recovery of Version 2 Before Tape-Out
===============================================

1. Setup
========

Version 2, ``pac_v2``, was recovered in place with the function, RTL
patches, model and testbench of release 1.4, against its changed limits:
standard-cell power at most 86.0 mW over the locked window, ``cell_area_um2``
at most 786,000 um2 and a die of 4.55 to 4.64 mm2. The layout of commit
c085d84 (whose layout files are those of b6830c5) was built by ``make v2-final`` and signed off by a whole run with
10 jobs and ``--record``, and ``make v2-checks`` passed on it. The Design
Plan, section 11, gives each change and its reason. The comparison is
release 1.4's ``pac_v2`` (run 16, commit 855fdba).

The hold margins of the tree and route stages, the tree's build target
and its leaf clustering became settings with the released values as
defaults in commit 663084a. The six released revisions were then rebuilt
in a clone of that commit, and their 18 synthesized and final netlists and
DEFs were SHA-256 identical to release 1.4's; a clone of commit 2557814,
with the new hooks of the stage scripts, gave the same.

The trial layouts were built from the working tree in build folders of
their own, with the same thread count, and judged by the closing rounds'
table and by sign-off's groups run alone (slack, electrical, clocks,
power, antenna). The final build at the commit above gave the same DEF and
netlist, byte for byte, as its last trial.

2. Changes and what failed on the way
=====================================

The trials in their order, with setup at the closing rounds, cell area and
standard-cell power where sign-off's power was run, are in the Design Plan,
section 11.6. What failed is listed below.

- Giving the placer the base's 1.5 ns limit moved its transition class
  into the repairs after placement, at 9,146 um2 and 1.06 mW more. Dropped.
- A tie cell for each SRAM made after global placement cost 0.30 ns of
  setup at the closing rounds (+0.188 ns, under the derived 0.20 ns). Redone
  after detailed placement (+0.609 ns).
- The first reset tree, sized by load alone, left nets of up to 857 um
  behind one buffer, and the layout tool warned at the tree, route and
  closing stages that switching neighbours could flip up to 10 nets ahead
  of reset pins. The tree now keeps every pin within 300 um of its driver,
  with a ``buf_16`` beyond 150 um and twice the spacing. A tree built from
  the middle of the pins was also tried (97 buffers, 2,195 um2), but one
  net reached 330 um after legalization and its pass rested on one chosen
  reach, so it was not taken.
- A power recovery after the tree was taken back by the repair itself.
- The few-cell setup repair in every stage left +0.031 ns, and at
  placement alone it left one transition miss after the closing rounds.
- Leaves of 30 sinks and a 0.26 ns build target put the project's tree
  check at 0.652 ns of skew over every sink (0.6 ns), with the window banks'
  clock pins latest. Sizing their branches after the tree stage's repairs
  passed the check but left +0.240 ns; sizing them before the repairs is
  the change kept.
- An antenna diode beside each SRAM tie cell made sign-off's antenna check
  fail three tie nets (ratios up to 5,843 against 400), where the layout's
  own check passed them. The diodes were taken out.
- With the closing rounds' threshold at 0.88 ns, sign-off failed the slew
  of two or three pins at 1.014 to 1.141 ns on three trial layouts. They sit
  on long met4 nets in the column gap, where the closing rounds' extraction
  gave 0.187 pF and sign-off's 0.262 pF. The threshold is 0.68 ns.
- The first whole run of the recovered layout (commit 2557814) failed
  antenna on three nets at SRAM pins, two of them tie nets, at ratios of
  412 to 429, and the project's tree check failed on its skew. Both were
  mended as above.

3. Sign-off
===========

The whole run passed and wrote the revision's 22 figures to
runs/signoff.csv:

::

    PASS  antenna      1 of 1 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        45 of 45 items passed
    PASS  goals        8 of 8 items passed
    SIGNOFF PASS pac_v2: 30 passed; not applicable: rebuilt, levels, faults, record

Its figures against release 1.4's are listed below.

==============================================  ==================  ==================
Figure                                          Release 1.4         Recovered
==============================================  ==================  ==================
Standard-cell power, goal window (<= 86.0 mW)   87.446 mW           85.260 mW
Cell area (<= 786,000 um2)                      791,163 um2         784,296 um2
Block power (estimate)                          148.45 mW           146.29 mW
Setup slack, ss                                 +0.440 ns           +0.307 ns
Hold slack, ff                                  +0.088 ns           +0.061 ns
Die (4.55 to 4.64 mm2), height over width       4.627 mm2, 1.495    4.627 mm2, 1.495
Utilization, routed                             54.8%               54.3%
Hold-buffer area                                0.396%              0.269%
Clock pin slew, tt (<= 150 ps)                  107.0 ps            129.3 ps
Insertion / skew, every sink, ss                3.818 / 0.348 ns    3.854 / 0.493 ns
Insertion / skew, registers, ss (sign-off)      3.683 / 0.375 ns    3.653 / 0.557 ns
Worst slew, tied SRAM inputs, ss                0.930 ns            0.230 ns
Static drop, VDD / VSS (estimate)               0.22% / 0.23%       0.24% / 0.24%
Idle over busy, standard cells                  2.9%                2.8%
==============================================  ==================  ==================

The insertion and skew over every sink, SRAM clock pins included, come
from the project's tree check in ``make v2-checks``, which passed every
check in 11 min 40 s while sign-off ran beside it.

4. Correlation of the layout tool with sign-off
===============================================

``make v2-timing-correlation`` set the layout tool's slack beside
sign-off's at the same endpoints of the recovered layout, with the wires as
each stage sees them and the output budgets moved as the flow moves them.
The difference is the layout tool's slack less sign-off's, over the
endpoints within 1.0 ns of the worst setup and 0.5 ns of the worst hold.
The margins of the Design Plan, section 11.1, were set on the first trial
layout, and the recovered layout reads no more than they cover.

======  =============  =============  ======  =========  =========  =========  =========
Mode    Corner         View           Check   Sign-off   Layout     p99        Most
======  =============  =============  ======  =========  =========  =========  =========
func    ss_100C_1v60   extracted      setup   +0.307     +0.246     +0.011     +0.052
func    ss_100C_1v60   placement      setup   +0.307     +0.299     +0.571     +0.894
func    ss_100C_1v60   global route   setup   +0.307     +0.281     +0.110     +0.191
func    ff_n40C_1v95   extracted      hold    +0.061     +0.058     +0.022     +0.063
func    ff_n40C_1v95   placement      hold    +0.061     +0.081     +0.051     +0.202
func    ff_n40C_1v95   global route   hold    +0.061     +0.078     +0.106     +0.353
shift   ss_100C_1v60   extracted      setup   +2.364     +2.281     -0.019     -0.019
shift   ss_100C_1v60   global route   setup   +2.364     +2.574     +0.266     +0.266
shift   ff_n40C_1v95   extracted      hold    +0.061     +0.058     +0.022     +0.063
======  =============  =============  ======  =========  =========  =========  =========

With sign-off's extraction the layout tool reads every setup slack and 99%
of the hold slacks within 0.001 ns of sign-off's, so the timers agree and
the differences are those of the wires. The global-route view reads up to
0.110 ns more setup slack than sign-off at the 99th percentile here,
against 0.088 ns on the first trial layout, which the route stage's
0.10 ns margin does not fully cover, and the closing rounds kept +0.246 ns.
The closing rounds' extraction gave at least 0.792 of the slew that the
same timer gives with sign-off's extraction at the pins above half the
worst (0.922 at the first percentile), and sign-off's worst data slew is
0.973 ns at ``load_slew12290/A``, where the closing rounds read 0.859 ns.

5. Layout cells
===============

The cells that the layout added, by class, with their power from the
sign-off run (``scripts/layout_cell_classes.py``, run 14, section 6.1,
gives the method), are listed below beside release 1.4's (run 16,
section 4.2).

=================  ======  =======  ======  ======  =======  ======
Class              1.4     1.4      1.4     now     now      now
                   cells   um2      mW      cells   um2      mW
=================  ======  =======  ======  ======  =======  ======
Clock tree         2,810   28,490   20.68   1,994   22,369   18.73
Reset tree         0       0        0.00    142     3,045    0.00
Hold repair        712     3,131    0.10    432     2,108    0.07
Port buffers       235     1,375    0.08    257     1,268    0.07
Placement repair   6,577   39,145   9.33    7,067   38,894   8.74
Transition repair  672     5,751    0.85    1,638   10,170   2.64
Setup repair       1,068   5,639    1.13    0       0        0.00
Logic rebuild      1,371   8,871    0.54    0       0        0.00
Antenna buffers    106     1,052    0.03    180     1,942    0.09
Tie copies         566     2,125    0.00    533     2,001    0.00
Scan stitch        14      115      0.00    14      106      0.00
Spare cells        494     4,992    0.00    494     4,992    0.00
Total              14,625  100,685  32.74   12,751  86,895   30.34
=================  ======  =======  ======  ======  =======  ======

Each change is set below beside the estimate that the recovery was planned
with. The classes move between rows, so each figure is read from the rows
that the change touches.

=====================================  ================================  =====================================
Change                                 Estimate                          Measured
=====================================  ================================  =====================================
Output budgets and margins             hold buffers at ports go,         no hold buffer at a port, 171 before;
                                       about 800 um2                     hold class 1,023 um2 smaller
Core reset tree                        about -0.7 mW, -2,600 um2         setup repair and logic rebuild gone
                                                                         (-14,510 um2, -1.67 mW), tree
                                                                         +3,045 um2
Placement repair                       about -1.0 mW, -4,000 um2         -251 um2, -0.59 mW in the class; the
                                                                         few-cell repair upsized no netlist cell
                                                                         for paths that met
Clock tree                             about -1.0 mW, -3,000 um2         -6,121 um2, -1.95 mW, 576 fewer leaves
Tie cells                              about 300 um2                     tied nets carry no buffer; 90
                                                                         buffers and inverters and 50 shared
                                                                         tie cells removed, 10 added
=====================================  ================================  =====================================

The transition class grew by 966 cells and 1.79 mW. The placer's cells
that the tree stage's full setup repair took out in release 1.4 stay, the
closing rounds repair every pin over 0.68 ns, and the 1.0 ns repairs
before routing now see the nets that the setup repair no longer sizes. The
standard-cell area of sign-off fell by 6,867 um2 in all: the added cells
by 13,790 um2, while the netlist's own cells took 6,923 um2 more, because
241 of them are replaced by rebuilt logic against 1,253 in release 1.4 and
the route stage's full setup repair sized up 2,918 of them.

6. Power
========

Sign-off's power over the goal's window at tt_025C_1v80, split by
``scripts/power_by_unit.py``, is listed below by group. The spare cells
and the SRAM tie cells were given their units with ``--unit``.

==========================================  ======  ======  ======
Group (mW)                                  1.4     now     Change
==========================================  ======  ======  ======
Clock tree                                  21.37   19.41   -1.96
Flops                                       35.44   35.24   -0.20
Logic                                       19.12   19.00   -0.12
Layout buffers                              11.51   11.61   +0.10
Standard cells                              87.45   85.26   -2.19
SRAMs (estimate)                            61.01   61.03   +0.02
Block                                       148.45  146.29  -2.16
==========================================  ======  ======  ======

The breakdown script stopped on the router's antenna loads hanging on
clock nets with no output, and on the reset tree's cells, and was changed
to count both as layout buffers.

7. Core reset
=============

The tree has 142 buffers in 19 levels (3,045 um2) below the synthesized
inverter, for 576 reset pins. ``make v2-reset-timing`` reads the closing
rounds' extraction.

=====================  ======================  ======================  ==================
Corner, mode           Recovery (ns)           Removal (ns)            Arrival (ns)
=====================  ======================  ======================  ==================
ss_100C_1v60, func     +3.990 to +5.845        +2.696 to +4.610        6.944 to 9.764
ff_n40C_1v95, func     +7.666 to +8.352        +0.905 to +1.610        2.471 to 3.521
ss_100C_1v60, shift    +30.368 to +32.360      not checked             up to 10.119
ff_n40C_1v95, shift    +36.485 to +37.206      not checked             up to 3.697
=====================  ======================  ======================  ==================

The shift constraints hold no hold check on the resets, so removal is not
checked in shift. The 12 unit gates' enables keep +1.018 ns of setup at ss
and +0.422 ns of hold at ff (+2.370 and +0.627 ns on the paths through the
reset). The worst slew on the tree is 0.406 ns at ss. No stage log of the
final layout warns of a net that switching neighbours could flip.

8. Clock tree, outline and worst paths
======================================

The tree has 1,994 cells with 1,501 leaves (2,810 and 2,077 in release
1.4), built to 0.26 ns at ss_100C_1v60 with leaves of at most 30 sinks
within 80 um. Sign-off reads 129.3 ps at the worst register clock pin at
tt_025C_1v80, 20.7 ps under 150 ps, and the project's tree check 3.854 ns
of insertion and 0.493 ns of skew over every sink at ss_100C_1v60.

The die, 1,759.04 x 2,630.24 um, is release 1.4's. The floorplan reports
a north margin of 24.16 um, channels of 149.26, 156.16 and 159.88 um and
row gaps of 18.16 um. The routed utilization is 54.3% (808,223 um2 over
1,488,139 um2), and the west strip takes 61.7% of its rows, channels A, B
and C 47.1%, 44.5% and 56.3%.

The worst paths of each mode come from the sign-off run's endpoint tables.

=====  =============  ======  =======  ====================================  ====================================
Mode   Corner         Check   Slack    Startpoint                            Endpoint
=====  =============  ======  =======  ====================================  ====================================
func   ss_100C_1v60   setup   +0.307   ``g_lane[2].u_peak.den[20]``          ``g_lane[2].u_peak.rest[30]``
func   ff_n40C_1v95   hold    +0.061   ``u_xbar.g_bank[5].din_q[6]``         ``u_wbank5.u_macro/din0[6]``
shift  ss_100C_1v60   setup   +2.364   ``u_regport.hold_addr[7]``            ``u_regs.start1_reg[3]``
shift  ff_n40C_1v95   hold    +0.061   ``u_xbar.g_bank[5].din_q[6]``         ``u_wbank5.u_macro/din0[6]``
=====  =============  ======  =======  ====================================  ====================================

9. Not checked or open
======================

- The 27 test-pin cells of the closing rounds stay, because the rise of the
  hold buffers at SRAM inputs in run 16's trials was not traced.
- The growth of the placer's timing class (713 cells more than the base, 555 in release 1.4) was
  not traced.
- The closing rounds' extraction reads less capacitance than sign-off's on
  long met4 nets in the column gap. The threshold covers it on this layout,
  but the cause in the extraction was not found.
- The reset tree's pins lie up to 300 um from their drivers on the plan;
  after legalization the farthest was not measured on this layout.
- The allowance of the closing rounds' setup margin was first set at
  0.05 ns (0.25 ns in all). It was measured at 0.003 ns at most over the
  trial layouts, and the margin was lowered to 0.20 ns before steps 16 and
  17 of the Design Plan, section 11.6, were taken. They read +0.246 ns at
  the closing rounds and would have been dropped at 0.25 ns.
- On a trial layout 25 buffers or inverters remained on constant nets that
  feed no SRAM. The final layout was not counted.
- Power, drop and the timing of paths at the SRAMs rest on the SRAM's
  typical-only view and are estimates.
