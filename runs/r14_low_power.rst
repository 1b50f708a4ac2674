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
Tree slew ss / tt / ff           0.237 / 0.136 / 0.097 ns       n/a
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

The checks of ``lp/checks.rst`` ran on the committed patches. The block ran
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

6. Not checked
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
