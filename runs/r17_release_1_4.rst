..  ==========================================================================
..  r17_release_1_4.rst : release run of release 1.4
..  ==========================================================================

========================
Run 17: Release 1.4
========================

1. Run
======

Release 1.4 is commit 855fdba. It holds the seven revisions: the base, its
ECO, the ECO with spare cells (``pac_eco_spares``, the next stepping's
tape-out database), the metal-only change on it (``pac_metal_eco``), the
125 MHz grade, the low-power revision ``pac_lp`` and version 2 in full
layers ``pac_v2``, the database for the next full-layer tape-out.
``make release`` was run once from a clean clone of that commit placed
beside the project's checkout, so that sign-off's lock check compared the
locked files, with an empty HOME and the default of 10 jobs. It rebuilt
every revision from the committed files, ran the whole sign-off of each
with ``--release``, the project's checks of each, and wrote and read back
the hand-off views of all seven. It ended with exit 0 after 11,176 s (186 minutes). The
verdicts are given below.

==============  ================================  ============  ======  ==========================
Revision        Configuration                     Verdict       Checks  Not applicable
==============  ================================  ============  ======  ==========================
Base            ``signoff/pac.toml``              SIGNOFF PASS  30      frozen, rebuilt, levels,
                                                                        faults
ECO             ``signoff/pac_eco.toml``          SIGNOFF PASS  31      rebuilt, levels, faults
Spares          ``signoff/pac_eco_spares.toml``   SIGNOFF PASS  31      rebuilt, levels, faults
Metal change    ``signoff/pac_metal_eco.toml``    SIGNOFF PASS  31      rebuilt, levels, faults
Grade           ``signoff/pac_125.toml``          SIGNOFF PASS  31      rebuilt, levels, faults
Low-power       ``signoff/pac_lp.toml``           SIGNOFF PASS  31      rebuilt, levels, faults
Version 2       ``signoff/pac_v2.toml``           SIGNOFF PASS  31      rebuilt, levels, faults
==============  ================================  ============  ======  ==========================

``pac_v2``'s sign-off holds its power goal of at most 95 mW of standard
cells over the workload, its die of 4,590,000 to 4,660,000 um2 and its die
height over width of 1.48 to 1.52, and its record group compared its
figures with those of run 16, so it counts 31 checks where run 16, which
wrote them, counted 30. Its project checks (``make v2-checks``) ran
the floorplan, pin-table, clock-tree, hold-area, scan, idle-power,
feed-point, spare, four-state and equivalence checks, and the stack's
module proofs, lockstep runs, REJECTED cases, gate rules and assertions
with their wrong stacks.

.. code-block:: text

   v2-module-proofs: no unit is found unequal; proved: pac_regs pac_update pac_aperture
     pac_peak pac_lane pac; no answer, covered by the lockstep runs only: none; skipped: none
   lockstep bench: 11 passed, 0 failed
   lockstep random: 8 passed, 0 failed
   spares: 38 groups, 532 cells, 5134.9 um2
   spares: PASS
   make v2-checks: every check of version 2 in full layers passes

Each of the four wrong stacks failed the checks named for it in the test
cases' README, section 10, as make_release14_excerpt.txt shows. Excerpts
are kept in runs/signoff/release14_pac_excerpt.txt,
release14_pac_eco_excerpt.txt, release14_pac_eco_spares_excerpt.txt,
release14_pac_metal_eco_excerpt.txt, release14_pac_125_excerpt.txt,
release14_pac_lp_excerpt.txt, release14_pac_v2_excerpt.txt and
make_release14_excerpt.txt.

2. Changes since release 1.3
============================

The release adds ``pac_v2`` as signed off in run 16. The layout scripts
that the released flows read gained settings and hooks whose defaults are
the released path: a pin-edge search of more than one routing cell, scan
chains ordered by clock gate, a hook before the clock tree, and the spare
groups as a script of their own that the spares revision sources. The
floorplan check can leave scan flops out of the chains by name. The
low-power revision's check scripts gained options for another stack, with
their outputs unchanged when the options are left off. ``make signoff``
and ``make release`` run ``pac_v2``'s whole sign-off and ``make
v2-checks`` after the low-power revision's, and ``make views`` writes its
views last.

3. Figures
==========

The figures of the seven sign-off runs and of the project's checks are
listed below. Power and drop rest on the SRAM's typical-only view and are
estimates. The worst transitions are those of the cells' pins, read by
``make transition-survey`` on the release's layouts.

=========================================  ==========  ==========  ==========  ==========  ==========  ==========  ==========
Figure                                     Base        ECO         Spares      Metal       Grade       pac_lp      pac_v2
=========================================  ==========  ==========  ==========  ==========  ==========  ==========  ==========
Setup slack, worst, ss_100C_1v60           +0.602 ns   +0.606 ns   +0.606 ns   +0.606 ns   +0.252 ns   +0.495 ns   +0.440 ns
Hold slack, worst, ff_n40C_1v95            +0.072 ns   +0.049 ns   +0.050 ns   +0.050 ns   +0.062 ns   +0.092 ns   +0.088 ns
Worst transition, data pins, ss            1.299 ns    0.949 ns    0.949 ns    0.949 ns    0.850 ns    0.848 ns    0.849 ns
Worst transition, clock pins, ss           0.225 ns    0.251 ns    0.251 ns    0.251 ns    0.249 ns    0.230 ns    0.258 ns
Power, full load, tt (estimate)            176.97 mW   177.01 mW   177.03 mW   177.04 mW   223.44 mW   148.23 mW   148.45 mW
Standard cells over the workload, tt                                                                   87.202 mW   87.446 mW
Clock insertion, every sink of clk, ss     3.910 ns    4.063 ns    4.064 ns    4.064 ns    3.807 ns    3.904 ns    3.818 ns
Clock skew, every sink of clk, ss          0.435 ns    0.447 ns    0.444 ns    0.444 ns    0.342 ns    0.391 ns    0.348 ns
Hold-buffer area                           0.395%      0.395%      0.392%      0.392%      0.369%      0.809%      0.396%
Static drop, worst rail (estimate)         0.28%       0.28%       0.28%       0.28%       0.34%       0.29%       0.23%
Scan flops in 14 chains                    15,460      15,460      15,460      15,461      15,460      13,345      13,346
Mutants, all modules / control             28/30,      28/30,      28/30,      27/30,      28/30,      29/30,      28/30,
                                           18/20       18/20       18/20       18/20       18/20       18/20       18/20
Die area                                   4.764 mm2   4.764 mm2   4.764 mm2   4.764 mm2   4.780 mm2   4.645 mm2   4.627 mm2
=========================================  ==========  ==========  ==========  ==========  ==========  ==========  ==========

Each sign-off run gave every figure of its revision's run in release 1.3,
and ``pac_v2``'s those of run 16, but for the simulators' run time. The
spares revision keeps its 48 groups, and ``pac_v2`` has 38 groups of 532
cells on the same 220 um grid, because its smaller core less the SRAMs
holds fewer grid points. ``pac_v2`` routes at 54.8% by the floorplan check
(815,089 um2 over 1,488,139 um2).

4. Byte identity
================

The synthesized netlists and the final DEFs and netlists of the released
revisions were compared by SHA-256 with those of release 1.3, and those of
``pac_v2`` with its signed-off layout of run 16 (commit 0c22080).

================  ====================================================  ==========
Revision          Files                                                 Result
================  ====================================================  ==========
Base              synthesized netlist, final DEF and netlist            identical
ECO               final DEF and netlist                                 identical
Spares            final DEF and netlist                                 identical
Metal change      final DEF and netlist                                 identical
Grade             synthesized netlist, final DEF and netlist            identical
Low-power         synthesized netlist, routed and final DEFs and        identical
                  netlists
Version 2         synthesized netlist, routed and final DEFs and        identical
                  netlists
================  ====================================================  ==========

5. Not checked
==============

- The SRAM figures are estimates of the typical-only view.
- Views of ``pac_v2`` were read back by the checks of the Integration
  Notes, section 6.5, but the comparison of abstracts, since its outline
  differs.
