..  ==========================================================================
..  r12_release_1_1.rst : release run of release 1.1
..  ==========================================================================

=======================
Run 12: Release 1.1
=======================

1. Run
======

Release 1.1 is commit e69b3af. It holds the base, its ECO and the 125 MHz
grade, with the grade's die goal in its locked limits. ``make release`` was
run once from a clean clone of that commit placed beside the project's
checkout, so that sign-off's lock check compared the locked files, with an
empty HOME and the default of 10 jobs. It rebuilt the three revisions from
the committed files, ran the whole sign-off of each with ``--release``, the
project's checks of each, and wrote and read back the hand-off views of all
three. It ended with exit 0 after 5,227 s (87 minutes). The verdicts are
given below.

========  ==========================  ============  ======  ==========================  =========
Revision  Configuration               Verdict       Checks  Not applicable              DRC ended
========  ==========================  ============  ======  ==========================  =========
Base      ``signoff/pac.toml``        SIGNOFF PASS  30      frozen, rebuilt, levels,    1,120 s
                                                            faults
ECO       ``signoff/pac_eco.toml``    SIGNOFF PASS  31      rebuilt, levels, faults     1,090 s
Grade     ``signoff/pac_125.toml``    SIGNOFF PASS  31      rebuilt, levels, faults     1,065 s
========  ==========================  ============  ======  ==========================  =========

The lock check passed in all three (2 or 3 items). The base freezes
nothing, so its frozen check reads not applicable, and the ECO's and the
grade's frozen checks compare with the base's routed DEF. The grade's goals
check read its die at 4.7795e+06 um2 against at least 4.76e+06 and at most
4.82e+06. DRC was the last check of each run, and its end time gives the
length of the run. Excerpts are kept in runs/signoff/release11_pac_excerpt.txt,
release11_pac_eco_excerpt.txt, release11_pac_125_excerpt.txt and
make_release11_excerpt.txt.

2. Figures
==========

The figures of the three sign-off runs and of the project's checks are
listed below. The SRAM figures rest on the SRAM's typical-only view and are
estimates, as are the power and the drop that include them.

==============================================  ===============  ===============  ===============
Figure                                          Base             ECO              Grade
==============================================  ===============  ===============  ===============
Period of ``clk``                               10.0 ns          10.0 ns          8.0 ns
Setup slack, worst, ss_100C_1v60                +0.602 ns        +0.606 ns        +0.252 ns
Hold slack, worst, ff_n40C_1v95                 +0.072 ns        +0.049 ns        +0.062 ns
Power, full load, tt (estimate)                 176.97 mW        177.01 mW        223.44 mW
SRAMs within it (estimate)                      64.72 mW         64.72 mW         80.61 mW
Static drop, worst rail (estimate)              0.28% (5.1 mV)   0.28% (5.1 mV)   0.34% (6.09 mV)
Die (um)                                        1,785.26 x       1,785.26 x       1,787.56 x
                                                2,668.32         2,668.32         2,673.76
Die area                                        4,763,645 um2    4,763,645 um2    4,779,506 um2
Cells, synthesized / as placed                  60,022 / 71,191  60,022 / 71,324  61,277 / 75,565
Utilization, routed (plan's definition)         54.4%            the base's       55.3%
Highest region density                          61.0%            the base's       62.9%
Clock insertion, every sink of clk, ss          3.910 ns         4.063 ns         3.807 ns
Clock skew, every sink of clk, ss               0.435 ns         0.447 ns         0.342 ns
Clock-tree slew, worst, ss                      0.228 ns         0.251 ns         0.249 ns
Hold-buffer area                                0.395%           0.395%           0.369%
Idle over busy standard-cell power              2.9%             not run          2.7%
Cells changed by the ECO rounds                 no rounds        126 (0.178%)     30 (0.040%)
Mutants, all modules / control                  28/30, 18/20     28/30, 18/20     28/30, 18/20
Line interval and latency - 12,100/L (cycles)   1,056 and 285    1,056 and 285    1,056 and 285
==============================================  ===============  ===============  ===============

The ECO's checks run no idle-power check, so its figure stays that of run
10 (2.9%). Every figure equals that of release 1.0 for the base and the ECO
and that of run 11 for the grade.

3. Project checks
=================

Every project check that ``make release`` runs passed. They are listed
below.

=========================================  ==================================================
Revision                                   Checks
=========================================  ==================================================
Base                                       floorplan and scan, clock tree, hold area, scan
                                           shift of 14 chains, idle power, feed points,
                                           four-state simulation, equivalence of the
                                           synthesized and routed netlists, gate rules
ECO                                        clock tree, hold area, changed cells, equivalence
Grade                                      floorplan and scan, pin table, clock tree, hold
                                           area, scan shift, idle power, feed points,
                                           four-state simulation, equivalence of the
                                           synthesized and final netlists, gate rules
Views of all three                         abstract, both SDC, SPEF at every corner and GDS
                                           read back
=========================================  ==================================================

4. Layouts unchanged
====================

The release run's synthesized netlists, the base's routed DEF and netlist,
the ECO's final DEF and netlist and the grade's final DEF and netlist are
byte-identical (SHA-256) to those of the build of commit 0a6ebde, so
``make``, ``make eco`` and ``make grade-final`` build the same layouts as
at that commit. CI's run of ``.ci/run`` on a clean clone of e69b3af with an
empty HOME passed its 42 steps in 22 minutes, and built the same files.

Before the release commit, a whole sign-off run of the grade with
``--release`` on the same layout, with the lock compared
(build/signoff/g_rel0), ended SIGNOFF PASS with 31 checks and the die goal
met.

5. Not checked
==============

- The SRAM figures, and with them power, drop and the timing of paths into
  and out of the SRAMs, rest on the SRAM's typical-only view.
- ``make mutant-proofs`` is not part of the release run. It fails on
  mutant 22, which is not equivalent at the scheduler's ports (run 04,
  section 4).
- The grade's routing margin stays open (run 11, section 4).
- The run took 87 minutes on one machine with 15 cores. No other machine
  was timed.
