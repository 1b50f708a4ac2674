..  ==========================================================================
..  r14_low_power.rst : closure and sign-off of the low-power revision
..  ==========================================================================

=========================================
Run 14: Closure of the Low-Power Revision
=========================================

1. Setup
========

The low-power revision ``pac_lp`` is built by ``make lp-final`` in
build/pac_lp from the frozen RTL with the patches of ``lp/rtl``, synthesis
with inferred clock gates (``CLOCK_GATE_BITS = 8``), the base's flow with the
revision's settings and the grade's hooks, and the next stepping's two ECO
rounds with the revision's constraints. The baseline is the base's layout of
release 1.2 (commit c687cde), whose sign-off run gives 112.25 mW of standard
cells over the whole workload run and 112.45 mW over the goal's window, 0 to
``idle_end_ns`` (Hearst-PAC Design Plan, section 9.1). The revision was
signed off by a whole run at commit 7616d20 with 10 jobs, in 18 min 43 s.

2. What failed on the way
=========================

Resolved products. The first lane patch resolved each lag's product as well
as its running sum, for 45 of 90 flops a lag. Synthesis then estimated the
product stage at 12.25 ns, a 3.07 ns miss at ss_100C_1v60 against 1.6 ns for
the base's worst path, because the 20-bit carry-propagate add sits behind the
Booth tree. The product pair was kept carry-save and only the sum resolved.
The accumulate stage then missed by 2.24 ns in the estimate, 2.2 ns of it
after the lane's ``first_b`` had fanned out to 400 sum bits through three
inverters. Each lag got a start flag of its own, and the estimate became
-2.10 ns. After layout the lanes meet timing with the block's +0.495 ns.

No inferred gates. With the base's functional constraints synthesis inferred
no clock gate at all and counted 866 bits with a late or untimed enable.
Trials at one lane, each with one part of the constraints taken out, found
two causes. The delay limit on ``rst_n`` and ``reg_rst_n`` also covers every
path through the reset synchronizers' clear arcs, so every enable lay on an
excepted path, and ``scan_en``, which the unit gates' test pins read, had no
input delay, so every register behind a unit gate was untimed. Both were
first changed in every stage, which gave 259 gates.

First whole run. That layout failed sign-off's ``sdc`` and ``constrained``
checks on the reset ports alone:

::

    FAIL  constrained  18 of 19 items passed
          port_hold: 2 ports are timed against a clock for setup, with hold cut
          (give an asynchronous one a set_max_delay): reg_rst_n, rst_n
    FAIL  sdc          22 of 23 items passed
    SIGNOFF FAIL pac_lp (not signed off): 28 passed; failed: sdc, constrained

The synthesis script now sets ``::synthesis`` before it reads the
constraints, and the revision's constraints leave out the limit and time
``scan_en`` for synthesis alone. Layout and sign-off read them as the
base's. The netlist came out byte-identical, and the second whole run passed.

Four-state runs. The gate rules in the patched ``pac.v`` fired at 7 ns and
17 ns of the four-state bench, before the core reset had first been
asserted, because every register is unknown there. The rules now start on
the edge after the core reset is first seen low.

Outline. The base's floorplan script finds no macro rows clear of the met5
straps for core heights from 2,592 to 2,611 um, which is where 55% falls for
this netlist. The growth figure was raised to 1.368, the next that places
them, and the revision routes at 54.2%, inside the target of 55% plus or
minus one point. A trial at 1.297 gave 57.4% and a west strip at 67.7%.

3. Power before and after
=========================

The breakdown below is ``make lp-power-breakdown POWER_RUN=build/power/base_window``,
with both runs read over the goal's window at tt_025C_1v80 in ``func``. The
base's run is sign-off's power check of the release 1.2 layout over that
window. Others are the register file, register port, control, banks, top
level and the buffers on input nets. Power is in mW.

================  ======  ======  ======  ======  ======  =======  ======
Unit              Flops   Flops   Tree    Flops   Logic   Layout   Total
                  before  after   change  change  change  buffers  after
================  ======  ======  ======  ======  ======  =======  ======
Capture           236     236     -0.68   -0.50   0.00    +0.12    1.14
Scheduler         482     482     -0.26   -0.81   -0.08   -0.01    2.43
Crossbar          1,157   1,157   -0.35   -0.89   -0.48   -0.19    12.76
Lanes (5)         8,715   6,665   -2.16   -6.65   -0.34   +0.99    56.86
Pickers (5)       2,100   2,035   -0.35   -2.04   -0.21   -0.04    8.72
Aperture          1,496   1,496   -1.80   -3.63   0.00    +0.02    1.52
Update            852     852     -1.62   -2.40   -0.01   0.00     0.28
Others            422     422     -0.37   -0.86   +0.37   -0.02    3.49
Total             15,460  13,345  -7.59   -17.78  -0.75   +0.87    87.20
================  ======  ======  ======  ======  ======  =======  ======

By group the standard cells went as below, with the block's total beside
them. The SRAM figures rest on the typical-only view and are estimates.

============================  ==========  ==========  ==========
Group                         Base        pac_lp      Change
============================  ==========  ==========  ==========
Clock tree                    28.95       21.36       -7.59
Flops                         53.13       35.35       -17.78
Logic                         20.00       19.25       -0.75
Layout buffers                10.36       11.23       +0.87
Standard cells                112.45      87.20       -25.25
SRAMs (estimate)              64.76       61.03       -3.73
Block                         177.21      148.23      -28.98
============================  ==========  ==========  ==========

Sign-off's goal reads 87.202 mW (at most 95). The narrowed unit enables gave
the most: the aperture's and update stage's gates now run 19.4% and 6.1% of
cycles where they ran 69% and 73%, and capture's 27% where it ran 77%. The
flops of the lanes took 6.65 mW less for 2,050 fewer flops. The inferred
gates stopped the scheduler, crossbar, register file and control flops that
hold (their flop duty fell by 0.18 to 0.61). The SRAMs' share fell because
the table banks' clock now runs only on a select. The layout buffers grew
by 2,160 cells, which were not traced further.

4. Figures
==========

The figures of the signed-off layout are listed below, from the whole run
and from ``make lp-checks`` on the same layout.

===============================  =============================  ================================
Figure                           pac_lp                         Base (release 1.2)
===============================  =============================  ================================
Sign-off                         SIGNOFF PASS, 30 checks        SIGNOFF PASS, 30 checks
Setup, hold                      +0.495 ns, +0.092 ns           +0.602 ns, +0.072 ns
Worst transition, data / clock   0.848 / 0.230 ns, ss           1.299 / 0.225 ns (limit 1.5)
Register clock pins, tt          98.6 ps (limit 150)            97.5 ps
Insertion, skew, ss              3.904 ns, 0.391 ns             3.910 ns, 0.435 ns
Tree slew ss / tt / ff           0.230 / 0.140 / 0.102 ns       n/a
Hold buffers                     1,435, 0.809% of cell area     0.395%
Static drop VDD / VSS            0.29% / 0.26% (estimate)       0.28%
Idle over busy                   2.6% (2.341 / 91.768 mW)       2.9%
Flops                            13,345                         15,460
Clock gates                      12 instantiated, 259 inferred  11 instantiated
Cells synthesized, placed        56,529, 70,337                 60,022, 71,191
Standard-cell area               792,608 um2                    857,925 um2
Die                              1,762.26 x 2,635.68 um         1,785.26 x 2,668.32 um
                                 (4.645 mm2)                    (4.764 mm2)
Utilization, routed              54.2%                          54.4%
Scan                             14 chains, 81 to 1,021 flops   14 chains
Line interval, latency           1,056, 285 cycles              1,056, 285 cycles
Mutants, all / control           29 of 30, 18 of 20             28 of 30, 18 of 20
===============================  =============================  ================================

The closing rounds found 120 data pins over 1.0 ns after routing, most of
them test pins of inferred gates on ``scan_en`` (1.276 ns at worst), and
added 50 cells, after which no pin is over 0.85 ns. The clock-tree check
covers every sink of ``clk`` in both modes and at every corner. At placement
the tree estimate was 3.42 to 4.06 ns of insertion and 0.64 ns of skew, over
the plan's criteria of 4.0 and 0.5 ns for the first tree. The routed tree
meets the limits, so the trunk was left as it is.

5. Checks of the patches
========================

The checks of the document Pac_lp Patch Checks ran on the committed patches. The block ran
in lockstep with the frozen block in the testbench's 11 runs (302,147 clk
cycles) and on 8 random seeds with backpressure and gaps (368,759 cycles),
with no difference at any output or in 365 unit registers, and in 30 more
registers while their data were valid. The lane and picker pair ran 4
million cycles in lockstep with the frozen pair. The aperture and the
update stage are proved equivalent to their frozen versions. The pair gave
no answer within 150 s, and the top level is not equivalent by design,
since its table-bank clock differs, so the lockstep runs stand for both.
The revision's gate rules and the assertions pass under the locked
testbench. Each of these checks fails on at least one of five wrong patches,
among them the update enable without the held beat, capture's enable
without its drain and the grant on the narrowed enable. The synthesized and
final netlists are proved equal to the patched RTL.

6. Added Cells and Worst Paths
==============================

6.1 Cells added by the layout
-----------------------------

The layout adds every cell whose name is not in the synthesized netlist.
Each is put in a class by the name that its step gives it and by the stage
DEF that first holds it, with taps, fill, decap and diodes counted apart.
The counts below come from ``make lp-cell-classes
POWER_RUN=build/power/base_window`` (``scripts/layout_cell_classes.py``) on the release
1.2 layout of the base (build/pac/final/pac_final.def) and on the revision
as signed off at 7616d20 (build/pac_lp/eco/final/pac_eco.def, whose hash is
the one in build/signoff/pac_lp/report.json). Power is each cell's own over
the goal's window at tt_025C_1v80, from the instance tables of the two power
runs of section 3 (build/power/base_window and build/signoff/pac_lp).

=================  ======  ======  =====  ======  ======  ======  ======
Class              Base    Base    Base   pac_lp  pac_lp  pac_lp  Change
                   cells   um2     mW     cells   um2     mW      cells
=================  ======  ======  =====  ======  ======  ======  ======
Clock tree         2,152   27,529  28.82  2,895   29,575  20.68   +743
Hold repair        814     3,392   0.15   1,435   6,412   0.23    +621
Port buffers       265     1,270   0.07   257     1,389   0.08    -8
Placement repair   5,142   29,188  7.32   7,411   42,148  9.76    +2,269
Transition repair  1,336   9,360   2.68   759     6,020   1.12    -577
Setup repair       140     699     0.10   0       0       0.00    -140
Logic rebuild      704     4,398   0.16   1,379   9,255   0.53    +675
Antenna buffers    111     1,097   0.04   106     1,107   0.04    -5
Tie copies         613     2,301   0.00   524     1,967   0.00    -89
Scan stitch        14      104     0.00   14      113     0.00    0
Total              11,291  79,339  39.34  14,780  97,985  32.44   +3,489
=================  ======  ======  =====  ======  ======  ======  ======

Placement repair is the design repair of the timing-driven global placement,
which names its cells as setup repair does (``rebuffer``). Logic rebuild
replaced 918 netlist cells of the revision with 1,379 new ones at placement
(266 with 704 in the base), so 1,153 netlist cells are gone from the
revision's layout against 358 from the base's. Transition repair is the
``load_slew``, ``max_cap`` and ``wire`` cells of every stage and of the
closing rounds. The hold and transition repair cells appeared at these
stages.

=================  ======  =====  ===  =====  ========
Class              Layout  Place  CTS  Route  Closing
                                              rounds
=================  ======  =====  ===  =====  ========
Hold repair        Base    0      80   734    none run
Hold repair        pac_lp  0      444  991    0
Transition repair  Base    455    23   858    none run
Transition repair  pac_lp  523    114  72     50
=================  ======  =====  ===  =====  ========

The 2,160 cells of section 3 are the layout buffers of the power breakdown,
which ``scripts/power_by_unit.py`` counts by name, 9,970 in the revision
against 7,810 in the base. They hold the hold, port, placement, transition,
setup and antenna classes above and two tie copies that carry a ``rebuffer``
name in each layout. The difference is made up of 2,269 placement repair
cells, 621 hold buffers, 577 fewer transition repair cells, 140 fewer setup
repair cells and 13 fewer port and antenna buffers. It sets a layout after
two closing rounds against one without them. Against the base after its own
closing rounds (build/pac/eco/final/pac_eco.def, 7,936 such cells) it is
2,034. The 743 clock cells and the 675 rebuilt logic cells are not in it.

The growth of the placement repair is spread over the units. By the unit
that drives each buffered net, the lanes took 864 more cells, the crossbar
572, the update stage 151, the top level 135, capture 133, the ``scan_en``
tree 133 and the aperture 119. Registers new in the revision (``first_lag``
in the lanes, ``half_value`` in the pickers) account for 111 of them, and
the lanes' ``acc_sum``, which needed none in the base, for 64. The placer's
first design repair took 5.44% of the cell area in the revision against
3.39% in the base (the global placement logs of both builds).

6.2 Scan enable and clock-gate test pins
----------------------------------------

The ``scan_en`` port reaches every scan flop and the test pin of every clock
gate through a buffer tree. Its figures, traced from the port through the
buffers that the layout added, are listed below.

===========================  =========  ============
Figure                       Base       pac_lp
===========================  =========  ============
Tree cells                   932        1,100
Tree area                    4,788 um2  6,397 um2
Levels                       18         21
Flop scan enables            15,460     13,345
Clock-gate test pins         11         271
Sinks per tree cell          16.6       12.4
Added by the closing rounds  56         35 (225 um2)
===========================  =========  ============

The base figure of closing-round cells is from its ECO layout
(build/pac/eco/final/pac_eco.def). Of the 1,100 tree cells of the revision,
1,039 were placed by the placement repair before the clock tree, and the
test pins of 246 of the 259 inferred gates are still driven from that part
of the tree. The clock tree builder then moves each gate to the middle of
its own subtree, which leaves its test pin on a long wire. The repairs after
placement read the functional constraints, which hold ``scan_en`` at 0, and
their slew checks pass over nets held constant (as the placement script
notes), so they added only 5 cells to the tree. The closing rounds read
these slews with the case analysis lifted, found test pins over 1.0 ns
(section 4) and drove 12 inferred and 5 instantiated gates from new cells.
The tree takes no power in the window of the goal, because ``scan_en`` does
not switch in ``func``.

6.3 Hold buffers
----------------

The 1,435 hold buffers sit in front of the endpoints below, each counted at
the unit of the endpoint it delays (``make lp-check-hold-area`` gives them
as 0.809% of the cell area).

==================================  ====  ======  ======
Endpoint unit                       Base  pac_lp  Change
==================================  ====  ======  ======
Window and table banks (SRAM pins)  171   352     +181
Pickers, ``g_lane[*].u_peak``       95    215     +120
Lanes, ``g_lane[*].u_lane``         151   244     +93
Capture                             105   187     +82
Scheduler                           18    76      +58
Update                              111   167     +56
Aperture                            9     38      +29
Crossbar                            139   144     +5
Control, register port, top level   15    12      -3
Total                               814   1,435   +621
==================================  ====  ======  ======

By endpoint pin the buffers split as follows. A scan link joins a flop's
output to the next flop's scan data pin.

============================================  =====  =====  ======  ======
Endpoint pin                                  Base   Base   pac_lp  pac_lp
                                              cells  um2    cells   um2
============================================  =====  =====  ======  ======
Scan data, flops under different clock gates  367    1,624  715     3,223
Scan data, flops under one clock gate         35     146    5       25
SRAM inputs                                   171    672    352     1,486
Flop data                                     225    883    336     1,562
Other                                         16     66     27      116
Total                                         814    3,392  1,435   6,412
============================================  =====  =====  ======  ======

The chains are ordered by location within each clock, and the inferred gates
split the block's clock into 271 gated clocks where the base has 11. 3,027
of the revision's 13,330 scan links now join flops under different gates,
against 842 of 15,442 in the base. Such a link shares its clock path only
down to the branch above both gates, so the reconvergence credit is a
fraction of what a link under one gate gets. Hold repair at the clock tree
(0.1 ns margin) and after global routing (0.05 ns) buffered many of them.
Three links show this in shift at ff_n40C_1v95, timed on
build/pac_lp/eco/6_finish.odb with the sign-off extraction
(build/signoff/pac_lp/parasitics), where the first link's slack equals the
sign-off run's worst scan-data hold slack.

======================================================================  ======  ======  ======
Link                                                                    Credit  Buffer  Slack
                                                                        ns      ns      ns
======================================================================  ======  ======  ======
``u_update.fifo_data[89]`` to ``g_lane[4].u_peak.est_accept``           0.039   none    +0.100
``g_lane[2].u_peak.est_pair[2]`` to ``g_lane[0].u_lane.tag_pair[2]``    0.024   0.358   +0.378
``g_lane[0].u_lane.tag_pair[5]`` to ``g_lane[0].u_lane.tag_window[0]``  0.143   none    +0.193
======================================================================  ======  ======  ======

The first two links cross between gates and the third stays under
``g_lane[0].u_lane.clockgate$_1``. Without its buffer the second link would
hold by about 0.02 ns, inside the repair margins.

The 181 further buffers on SRAM inputs and the 111 on flop data pins were
not traced to a cause. In the worst reported SRAM hold path at ss_100C_1v60
the clock of the window bank arrives 0.55 ns after that of the launching
crossbar register, against 0.50 ns in the base.

6.4 Worst paths after routing
-----------------------------

The worst paths of each mode at the sign-off corners are listed below, from
the sign-off runs' timing reports and endpoint tables
(build/signoff/pac_lp/timing and build/signoff/pac/timing). The corners are
ss_100C_1v60 and ff_n40C_1v95, and register names are given without their
synthesis suffix. The shift setup path starts on reg_clk and ends on clk.

=====  =============  ========  ================================  ================================  =====================
Mode   Check          Slack ns  Startpoint                        Endpoint                          Unit
=====  =============  ========  ================================  ================================  =====================
func   setup, ss      +0.495    ``g_lane[2].u_peak.rest[30]``     ``g_lane[2].u_peak.quotient[0]``  picker 2
func   hold, ff       +0.092    ``g_lane[3].u_lane.tag_pair[2]``  ``g_lane[3].u_peak.est_pair[2]``  lane 3 to picker 3
shift  setup, ss      +1.879    ``u_regport.hold_addr[7]``        ``u_regs.start1_reg[3]``          register port to file
shift  hold, ff       +0.092    ``g_lane[3].u_lane.tag_pair[2]``  ``g_lane[3].u_peak.est_pair[2]``  lane 3 to picker 3
shift  scan hold, ff  +0.100    ``u_update.fifo_data[89]``        ``g_lane[4].u_peak.est_accept``   update to picker 4
=====  =============  ========  ================================  ================================  =====================

At the same checks the base gives +0.602 ns
(``g_lane[2].u_peak.rest[30]`` to ``trial_low[10]``), +0.072 ns
(``g_lane[2].u_peak.est_value[2]`` to the scan data pin of
``u_capture.sample_q[50]``) and +3.193 ns (``u_regport.hold_addr[5]`` to
``u_regs.start2_reg[3]``). The worst shift
setup path is the 10 ns bound on the crossing from reg_clk to clk, which has
the same slack in ``func``, and the shift clock paths keep 22.5 ns or more.
The data pins keep their hold checks with ``scan_en`` at 1, so the worst
shift hold path is the functional one. The gate enables meet setup by 1.207
ns (``g_lane[3].u_lane.scan_on`` into the lane's gate) and hold by 0.299 ns
(``u_aperture.sign_high`` into ``u_aperture.clockgate$_11``). No test pin is
timed in either mode, because ``scan_en`` is constant in both.

6.5 Classes that can be avoided
-------------------------------

Three classes can be avoided where they arise. The table gives each as it
stands and what the change at its cause would save, as estimates from the
revision's layout with no trial layout run.

=======================================  =====  =====  =====  =====  =====  =====
Class                                    Cells  um2    mW     Cells  um2    mW
                                         now    now    now    saved  saved  saved
=======================================  =====  =====  =====  =====  =====  =====
Hold buffers on scan links across gates  715    3,223  0.087  650    2,900  0.08
Clock cells below inferred gates         948    9,114  0.789  948    9,114  0.79
Test-pin repair in the closing rounds    35     225    0.000  0      0      0
=======================================  =====  =====  =====  =====  =====  =====

The hold buffers on scan links go if each chain is ordered by clock gate
first and by location within a gate. The clock cells below an inferred gate
go if the gate drives its 8 to 16 flops without a subtree of its own. The
test pins are repaired before routing if the repairs after the clock tree
lift the case analysis of ``scan_en`` and ``test_mode``, as placement does.

Ordered by gate, the chains would cross between gates at most once per gate
and chain, about 285 times. At the revision's 0.24 hold buffers per such
link, about 65 buffers would remain, and the hold buffers would fall from
0.809% to about 0.44% of the standard-cell area. The figures for the clock
cells are upper bounds. Below 122 of the inferred gates the tree is three
inverters for 8 to 15 flops, and a gate driving its flops directly would
need a larger drive, which takes back part of the 0.79 mW, and the 150 ps
limit on register clock pins at tt_025C_1v80 must still hold. The test-pin
fix moves the 35 cells before routing, so that the closing rounds find no
test pin over the limit, and saves no area. Had the ``scan_en`` tree the
16.6 sinks per cell of the base, it would be about 280 cells and 2,180 um2
smaller, but the cause of its lower figure was not found.

6.6 Utilization
---------------

Utilization is the standard-cell area with taps and diodes, without fill and
decap, over the core less each SRAM and its 10 um halo (Hearst-PAC Design
Plan, section 4.1). On the signed-off layout,
build/pac_lp/eco/final/pac_eco.def, the floorplan check of
``make lp-checks`` (``scripts/check_floorplan.py``) gives 816,792 um2 over
1,506,015 um2, which is 54.2%.
The cell area is the 792,608 um2 of sign-off, diodes included, and 24,184
um2 of 19,329 taps. The routed DEF before the closing rounds gives 816,426
um2, also 54.2%. The figure of 54.1% (814,567 um2) in lp/settings.tcl,
signoff/pac_lp.limits.toml and the Hearst-PAC Design Plan, section 9.4,
comes from the trial layout in build/pac_lp_try, built on the same core with
an earlier top-level patch and since replaced. The 80.4% of sign-off counts
the SRAMs with the standard cells over the whole core. The revision's routed
utilization is 54.2%, from run 14's signed-off layout.

7. Not checked
==============

- Three mutants survive the locked testbench, so the sign-off score stays
  29 of 30 and 18 of 20: 21 (``u_sched.run`` stuck at 1), 95 (as in the
  base) and 106 (a picker's ``value_valid`` never reset). The scheduler's
  bench kills 21, the aperture's module proof shows 95 equivalent, and the
  pair lockstep with mid-run resets and the revision's gate rules kill 106
  (``make test-lp-mutant-tests``). The pair lockstep needs a reset shorter
  than a clock period for it, which the block never makes.
- The module proof of the lane and picker pair gives no answer, and the top
  level has no module proof.
- The SRAM figures rest on the typical-only view.
- The revision's hand-off views were not written.
- The utilization is 0.8 point from its lower bound because of the
  floorplan script's row placement.
- The cause of the 2,269 further placement repair cells was not found
  beyond the units and registers of section 6.1.
- The further hold buffers on SRAM inputs (181) and on flop data pins (111)
  were not traced.
- The savings of section 6.5 are estimates, and no layout was run with the
  changes.
- A hold buffer that delays several endpoints is counted once, at the unit
  of most of them.
- The lower sinks-per-cell figure of the revision's ``scan_en`` tree is not
  explained.
