..  ==========================================================================
..  r19_release_1_5.rst : release run of release 1.5
..  ==========================================================================

========================
Run 19: Release 1.5
========================

1. Run
======

Release 1.5 is commit c085d84. It holds the seven revisions of release
1.4, with ``pac_v2`` recovered for power and area before its full-layer
tape-out (Run 18: Recovery of Version 2 Before Tape-Out). ``make release``
was run once from a clean clone of that commit placed beside the project's
checkout, so that sign-off's lock check compared the locked files, with an
empty HOME and the default of 10 jobs. It rebuilt every revision from the
committed files, ran the whole sign-off of each with ``--release``, the
project's checks of each, and wrote and read back the hand-off views of
all seven. It ended with exit 0 after 12,228 s (204 minutes). A CI
run on another clone shared the machine for 27 minutes of it. The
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

``pac_v2``'s sign-off holds its power goal of at most 86.0 mW of standard
cells over the workload, its cell area of at most 786,000 um2, its die of
4,550,000 to 4,640,000 um2 and its die height over width of 1.48 to 1.52,
and its record group compared its figures with those of run 18, so it
counts 31 checks where run 18, which wrote them, counted 30. Its project
checks (``make v2-checks``) add the SRAM tie check and its cases to those
of release 1.4.

.. code-block:: text

   v2-module-proofs: no unit is found unequal; proved: pac_regs pac_update pac_aperture
     pac_peak pac_lane pac; no answer, covered by the lockstep runs only: none; skipped: none
   lockstep bench: 11 passed, 0 failed
   lockstep random: 8 passed, 0 failed
   spares: 38 groups, 532 cells, 5134.9 um2
   sram_ties: PASS
   test-v2-check-sram-ties: the buffered case fails, the direct case passes and a missing DEF stops the check
   make v2-checks: every check of version 2 in full layers passes

Excerpts are kept in runs/signoff/release15_pac_excerpt.txt,
release15_pac_eco_excerpt.txt, release15_pac_eco_spares_excerpt.txt,
release15_pac_metal_eco_excerpt.txt, release15_pac_125_excerpt.txt,
release15_pac_lp_excerpt.txt, release15_pac_v2_excerpt.txt and
make_release15_excerpt.txt.

2. Changes since release 1.4
============================

The release changes ``pac_v2`` alone, as run 18 records. The stage scripts
that the released flows read gained settings and hooks whose defaults are
the released path: the tree's build target and leaf clustering and the
hold margins of the tree and route stages as settings, a port-budget hook
in the tree and route stages, a hook between the tree and its
legalization, options of each stage's setup repair, and a report of the
floorplan's margins, gaps and channels. The power breakdown script counts
the router's antenna loads on clock nets and the reset tree's cells as
layout buffers, and the layout class script has a class for the reset
tree. CI runs the SRAM tie check and its cases.

3. Figures
==========

The six other revisions gave every figure of release 1.4 (Run 17: Release
1.4, section 3), but the simulators' run time. ``pac_v2``'s figures are
those of run 18, section 3, against release 1.4's.

Every figure of ``pac_v2``'s sign-off run equals that of run 18 but the
RTL simulation time, and its record group passed 24 of 24 items against
runs/signoff.csv.

=========================================  ==============  ==============
Figure                                     Release 1.4     Release 1.5
=========================================  ==============  ==============
Standard cells over the workload, tt       87.446 mW       85.260 mW
Standard-cell area                         791,163 um2     784,296 um2
Setup slack, worst, ss_100C_1v60           +0.440 ns       +0.307 ns
Hold slack, worst, ff_n40C_1v95            +0.088 ns       +0.061 ns
Worst transition, data / clock pins, ss    0.849 / 0.258   0.859 / 0.298
Power, full load, tt (estimate)            148.45 mW       146.29 mW
Clock insertion / skew, every sink, ss     3.818 / 0.348   3.854 / 0.493
Register clock pin slew, tt                107.0 ps        129.3 ps
Hold-buffer area                           0.396%          0.269%
Static drop, worst rail (estimate)         0.23%           0.24%
Utilization, routed                        54.8%           54.3%
Die area                                   4.627 mm2       4.627 mm2
=========================================  ==============  ==============

4. Byte identity
================

The synthesized netlists and the final DEFs and netlists of the six other
revisions were compared by SHA-256 with those of release 1.4, and those of
``pac_v2`` with its recovered layout of run 18 (commit c085d84, built in
the project's checkout).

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
  differs from the base's.
- Release 1.4's ``pac_v2`` was not rebuilt from commit 855fdba in this
  run.
