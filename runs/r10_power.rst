..  ==========================================================================
..  r10_power.rst : measured power and clock tree of release 1.0
..  ==========================================================================

===========================================
Run 10: Power and Clock Tree of Release 1.0
===========================================

1. Power of both revisions
==========================

The integration notes gave the plan's 78 mW of cell power and 0.12 W for
the block, and the chip's supply budget was taken from them. The release run
of commit 01b9556 measures far more. Its whole sign-off of each revision
averages the power over the whole workload run (156.3 us at 100 MHz, reset
and the idle tail included) at tt_025C_1v80. The project's idle-power check
reads the standard cells over the workload's busy window (5.575 to 147.115
us) and over 3 us of idle with the clock running. The release run made no
idle-power figure for the ECO, so the check was run on the ECO's routed
netlist here, as ``make check-idle-power`` runs it on the base, with the
ECO's DEF, typical extraction and functional constraints
(build/power_docs/eco_idle_power). The figures of both revisions are listed
below.

========================================  ==========  ==========  ====================================
Figure                                    Base        ECO         Run
========================================  ==========  ==========  ====================================
Block, full load, workload average        176.97 mW   177.01 mW   release sign-off, ``power_mw``
SRAMs within it (estimate)                64.72 mW    64.72 mW    release sign-off, ``macro_power_mw``
Standard cells, busy window               120.87 mW   119.46 mW   base: release run, ECO: this run
Standard cells, idle                      3.509 mW    3.491 mW    base: release run, ECO: this run
SRAMs, busy window, view only (estimate)  26.11 mW    26.11 mW    base: release run, ECO: this run
SRAMs, idle, leakage                      0.177 mW    0.177 mW    base: release run, ECO: this run
Idle over busy, standard cells            2.9%        2.9%        limit 15%
========================================  ==========  ==========  ====================================

The base's check reads the layout's own extraction and the ECO's reads the
typical extraction by sign-off's rules. With that same extraction the base
reads 119.41 mW busy and 3.490 mW idle (build/power_docs/base_idle_power_tt),
so the ECO's 126 cells add 0.05 mW and the 1.4 mW between the columns is
the extraction's. The ECO's run ended as below.

::

    idle_power: busy 5575 to 147115 ns, idle 153040 to 156040 ns
    idle_power: idle standard cells    3.491 mW, SRAMs   0.177 mW
    idle_power: busy standard cells  119.463 mW, SRAMs  26.108 mW
    idle_power: idle is 2.9% of busy standard-cell power (limit 15.0%)
    idle_power: PASS

2. Where the base's power goes
==============================

The base's full load was measured again by the timer's power report,
``scripts/power_breakdown.tcl`` in openroad. It reads the routed DEF, the
typical Liberty of the cells and the SRAM, the functional constraints with
the tree built, and the typical SPEF, and it sources the activity file of
the release run's sign-off (``build/signoff/pac/activity/activity.tcl``),
which sets every one of the 277,235 pins. Sign-off adds the limits' 4 mW
to each SRAM on top of its view, and the script does the same from
``signoff/pac.limits.toml``. The command was as below, with the hand-off
SPEF and then with sign-off's own.

::

    POWER_DEF=build/pac/final/pac_final.def POWER_SDC=constraints/pac_func.sdc \
    POWER_SPEF=build/pac/views/pac_tt_025C_1v80.spef \
    POWER_LEFS="$PLATFORM_DIR/lef/sky130_fd_sc_hd.tlef $PLATFORM_DIR/lef/sky130_fd_sc_hd_merged.lef \
                build/pac/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef" \
    POWER_LIBS="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
                build/pac/synth/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" \
    POWER_ACTIVITY=<release run>/build/signoff/pac/activity/activity.tcl \
    POWER_LIMITS=signoff/pac.limits.toml \
    openroad -threads 1 -exit -no_init -no_splash scripts/power_breakdown.tcl

The groups are the timer's: the clock tree holds the clock buffers,
inverters and gates, the flops hold every register with its clock pin, and
the logic holds all other standard cells. The breakdown is given below in
mW.

==============================  ===========  ============  ========  =======
Group                           Hand-off     Sign-off      Sign-off  Share
                                SPEF         SPEF          run
==============================  ===========  ============  ========  =======
Clock tree                      29.34        28.90         28.90     16.3%
Flops                           53.23        53.01         53.04     30.0%
Logic                           30.61        30.12         30.31     17.1%
SRAMs, Liberty view (estimate)  24.62        24.62         24.72     14.0%
SRAMs, 4 mW each (estimate)     40.00        40.00         40.00     22.6%
Total                           177.79       176.65        176.97    100%
==============================  ===========  ============  ========  =======

With the hand-off SPEF the total is 0.46% above sign-off's, and with
sign-off's SPEF 0.18% below it. The rest is sign-off's own copy of the SRAM
view, whose read arcs are combinational. With that copy and sign-off's SPEF
the total is 176.96 mW, sign-off's to 0.01 mW, and the flops and SRAMs match
exactly, but the timer then moves 0.19 mW from the logic to the clock tree.
The breakdown therefore uses the project's SRAM view. Leakage is 0.18 mW in
all.

3. Against the plan
===================

The Hearst-PAC Design Plan, section 3.3, takes 65 fJ for each clocked flop
and cycle (40 fJ at the flop's clock pin and 25 fJ for its share of the
tree), the lane and picker clocks running 71% of the time, 14 mW for the
crossbar, capture, aperture and update clocks, 13 mW of logic and data
switching, and no leakage. Section 4.5 adds 4 mW for each SRAM. The plan
and the measurement compare as below, in mW.

==============================  ======  ========================
Part                            Plan    Measured (hand-off SPEF)
==============================  ======  ========================
Clock tree and flops            64.7    82.6
Logic and data switching        13      30.6
Standard cells                  78      113.2
SRAMs (estimate)                40      64.6
Block                           118     177.8
==============================  ======  ========================

``scripts/power_by_unit.py`` splits sign-off's instance table and activity
file of the same run by unit. Its totals are given below.

::

    power_by_unit: 15460 flops, mean clock duty 0.685, 1.059e+12 flop clock cycles per second
    power_by_unit: flops 53.04 mW, 50.1 fJ per clocked flop cycle
    power_by_unit: clock tree 28.90 mW, 27.3 fJ per clocked flop cycle
    power_by_unit: logic 30.31 mW, of which layout buffers 10.34 mW in 7810 cells

The estimate was low for four reasons.

1. Each clocked flop takes 77 fJ a cycle, not 65 fJ. The tree's 27 fJ is
   close to the plan's 25 fJ, but the flop takes 50 fJ where the plan
   counted only the 40 fJ of its clock pin, because its data pins and its
   output wire switch as well.
2. The lane and picker clocks (10,815 flops) run 63.6% of the whole run's
   cycles, about 70% of the busy window's, as planned. The crossbar and
   scheduler clock runs 92.5% of cycles, capture's 77%, update's 73% and
   the aperture's 69%. Those 4,223 flops take 3,350 clocked flop cycles per
   cycle, where the plan's 14 mW stands for about 2,150.
3. The logic takes 30.3 mW. The synthesized logic takes 20.0 mW, 17.4 mW of
   it in the lanes' multiply-accumulate, and the 7,810 buffers that the
   layout inserted for long wires, slew, capacitance, hold and antennas take
   10.3 mW. The plan had no line for those buffers.
4. Sign-off counts each SRAM at 6.5 mW, its view's 2.0 to 2.6 mW with the
   workload's activity and the limits' 4 mW on top. Both rest on the
   typical-only view and the plan's figure, so the SRAM share is an
   estimate and may count part of the SRAM's power twice.

Sign-off's figure is also an average that takes in the reset and the idle
tail. Over the busy window the standard cells take 120.9 mW, 7.7% above the
whole run's 112.2 mW and 55% above the plan's 78 mW. The integration notes,
section 4.2, now give the measured figures and budget the chip's supply at
the busy window, 187 mW or 104 mA at 1.8 V with the SRAMs counted as
sign-off counts them.

4. Clock-tree figures
=====================

The README gave 3.88 ns of insertion and 0.378 ns of skew, which are
sign-off's figures over the registers. The limits of 4.5 ns and 0.6 ns hold
over every sink, the SRAM clock pins included, as the project's clock-tree
check reads them. The latest sink is an SRAM clock pin
(``u_wbank7.u_macro/clk0``). The base's check reads the layout's own
extraction at every corner, and the ECO's reads each corner's extraction by
sign-off's rules, maximum RC at ss. The base's check was therefore run again
here on the base's extraction by those rules
(build/power_docs/base_clock_tree_corners, every mode and corner passes).
The figures at ss_100C_1v60 are listed below.

=================================  ==============  ==============  ==============
Figure at ss, ``clk``              Base, release   Base, this run  ECO, release
=================================  ==============  ==============  ==============
Extraction                         layout's own    sign-off rules  sign-off rules
Insertion, every sink (4.5 ns)     3.910 ns        4.045 ns        4.063 ns
Skew, every sink (0.6 ns)          0.435 ns        0.432 ns        0.447 ns
Worst tree slew                    0.228 ns        0.225 ns        0.251 ns
Insertion, registers (sign-off)    3.881 ns        n/a             3.877 ns
Skew, registers (sign-off)         0.378 ns        n/a             0.382 ns
=================================  ==============  ==============  ==============

On the same extraction the ECO adds 0.018 ns of insertion and 0.015 ns of
skew. The README now gives the check's figures of the release run for both
revisions, with this run's base figure in a note.

5. Not checked
==============

The SRAM's power rests on its typical-only view and the plan's 4 mW, and
was not measured. No glitch power is counted, because the activity comes
from a simulation without cell delays. The ECO's full load was not broken
down, because its sign-off figures differ from the base's by 0.04 mW. The
working tree's ``build/pac/check_clock_tree`` holds the output of an earlier
layout (16,693 tree pins), so the base's release figures were read from the
release run's own folder.
