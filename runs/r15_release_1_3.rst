..  ==========================================================================
..  r15_release_1_3.rst : release run of release 1.3
..  ==========================================================================

========================
Run 15: Release 1.3
========================

1. Run
======

Release 1.3 is commit 292f763. It holds the six revisions: the base, its
ECO, the ECO with spare cells (``pac_eco_spares``, the next stepping's
tape-out database), the metal-only change on it (``pac_metal_eco``), the
125 MHz grade and the low-power revision ``pac_lp``. ``make release`` was
run once from a clean clone of that commit placed beside the project's
checkout, so that sign-off's lock check compared the locked files, with an
empty HOME and the default of 10 jobs. It rebuilt every revision from the
committed files, ran the whole sign-off of each with ``--release``, the
project's checks of each, and wrote and read back the hand-off views of all
six. It ended with exit 0 after 8,810 s (147 minutes). The verdicts
are given below.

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
==============  ================================  ============  ======  ==========================

The low-power revision's sign-off now holds two goals, its standard-cell
power of at most 95 mW over the workload and its die of 4,590,000 to
4,650,000 um2, and both passed. Its project checks (``make lp-checks``)
ran the floorplan, pin-table, clock-tree, hold-area, scan, idle-power,
feed-point, four-state and equivalence checks, its gate rules and
assertions, the proof of its lane and picker pair with the check of that
proof on the wrong lane patch, and the proof of mutant 106. The lock check
passed in all six.

.. code-block:: text

   lp-pair-proof: proved, the patched pair equals the frozen pair from reset (induction, 134 s)
   test-lp-pair-proof: pass, lp_lane_acc_start.patch fails the proof: not equivalent in state,
     the relation of u_lane.g_mac[0].run_sum breaks at step 4 from reset, and no port difference
     was found (induction UNKNOWN, port search LIMIT, 382 s)
   lp-mutant-106-proof: spec: proved (exit 0, 4 s)
   lp-mutant-106-proof: covers: reached: after_reset busy_in_reset (exit 0, 17 s)
   make lp-checks: every check of the low-power revision passes

Excerpts are kept in runs/signoff/release13_pac_excerpt.txt,
release13_pac_eco_excerpt.txt, release13_pac_eco_spares_excerpt.txt,
release13_pac_metal_eco_excerpt.txt, release13_pac_125_excerpt.txt,
release13_pac_lp_excerpt.txt and make_release13_excerpt.txt.

2. Changes since release 1.2
============================

The release adds ``pac_lp`` as signed off in run 14, with its die now a
locked goal and its hand-off views written by ``make views``. The checks
of the revision were changed as below, with no change to any layout.

- The lane and picker pair is proved equal to the frozen pair by induction
  over the relation between the resolved sums and the carry-save pairs
  (``make lp-pair-proof``, Pac_lp Patch Checks, section 3). The checker's unit
  proof stays without an answer, also within 1,135 s of a longer budget.
- Mutant 106 is proved equivalent to the revision's picker at its ports
  under resets of at least 16 clock edges (``make lp-mutant-106-proof``).
  The pair lockstep with a reset shorter than a clock period and the gate
  rules while ``rst_n`` is low are no longer its test, because the block
  never makes such a reset.
- The pair lockstep applies 40 core resets in each seed.
- The patch checks and mutant tests are scripts under ``lp/checks``, and
  their outputs are unchanged.
- ``make lp-checks`` runs the pair proof, its test on the wrong lane patch
  and the mutant 106 proof, so the release run holds them.
- Run 14, section 6, traces the revision's layout cells by class and gives
  its worst paths after routing.

3. Figures
==========

The figures of the six sign-off runs and of the project's checks are
listed below. Power and drop rest on the SRAM's typical-only view and are
estimates. The worst transitions are those of the cells' pins, read by
``make transition-survey`` on the release's layouts.

=========================================  ==========  ==========  ==========  ==========  ==========  ==========
Figure                                     Base        ECO         Spares      Metal       Grade       pac_lp
=========================================  ==========  ==========  ==========  ==========  ==========  ==========
Setup slack, worst, ss_100C_1v60           +0.602 ns   +0.606 ns   +0.606 ns   +0.606 ns   +0.252 ns   +0.495 ns
Hold slack, worst, ff_n40C_1v95            +0.072 ns   +0.049 ns   +0.050 ns   +0.050 ns   +0.062 ns   +0.092 ns
Worst transition, data pins, ss            1.299 ns    0.949 ns    0.949 ns    0.949 ns    0.850 ns    0.848 ns
Worst transition, clock pins, ss           0.225 ns    0.251 ns    0.251 ns    0.251 ns    0.249 ns    0.230 ns
Power, full load, tt (estimate)            176.97 mW   177.01 mW   177.03 mW   177.04 mW   223.44 mW   148.23 mW
Standard cells over the workload, tt                                                                   87.202 mW
Clock insertion, every sink of clk, ss     3.910 ns    4.063 ns    4.064 ns    4.064 ns    3.807 ns    3.904 ns
Clock skew, every sink of clk, ss          0.435 ns    0.447 ns    0.444 ns    0.444 ns    0.342 ns    0.391 ns
Sinks of clk                               15,389      15,389      15,389      15,390      15,389      13,274
Hold-buffer area                           0.395%      0.395%      0.392%      0.392%      0.369%      0.809%
Static drop, worst rail (estimate)         0.28%       0.28%       0.28%       0.28%       0.34%       0.29%
Scan flops in 14 chains                    15,460      15,460      15,460      15,461      15,460      13,345
Mutants, all modules / control             28/30,      28/30,      28/30,      27/30,      28/30,      29/30,
                                           18/20       18/20       18/20       18/20       18/20       18/20
Die area                                   4.764 mm2   4.764 mm2   4.764 mm2   4.764 mm2   4.780 mm2   4.645 mm2
Cell area                                  857,925     858,731     865,217     865,217     880,598     792,608
                                           um2         um2         um2         um2         um2         um2
=========================================  ==========  ==========  ==========  ==========  ==========  ==========

The first five revisions give the figures of release 1.2, and ``pac_lp``
those of its sign-off in run 14. The ECO's and the spares' checks do not
run the scan shift, so their figure is the base's, whose chains they keep.
``pac_lp`` routes at 54.2% by the floorplan check (816,792 um2 over
1,506,015 um2), and its clock-tree check reads a tree slew of 0.230,
0.140 and 0.102 ns at ss, tt and ff. Run 14 gave the tree slew as 0.237,
0.136 and 0.097 ns, which are not the figures of the signed-off layout, and
its table is corrected.

4. Layouts unchanged
====================

The release run's synthesized netlists of the base and the grade, the
base's routed DEF and netlist, the final DEF and netlists of the ECO, the
spares, the metal change and the grade (12 files) are byte-identical
(SHA-256) to those of the release run of release 1.2 at commit c687cde, so
the five revisions build as released. The low-power revision's synthesized
netlist, routed DEF and netlists and final DEF and netlist (6 files) are
byte-identical to those of its layout signed off in run 14 at commit
7616d20. Its flow settings gained a corrected comment after run 14, and
the flow rebuilt its stages from them without a change in any file. A
first release run at commit e6b2a9f, before the checks of the revision
were changed, also passed in full (exit 0 after 8,562 s, while other work
shared the machine) and gave the same 18 files.

5. Not checked
==============

- The SRAM figures, and with them power, drop and the timing of paths into
  and out of the SRAMs, rest on the SRAM's typical-only view.
- ``make mutant-proofs`` is not part of the release run, and fails on
  mutant 22, which the scheduler's bench kills (run 04, sections 4 and 5).
- The pair proof of ``pac_lp`` is of the RTL. The netlists rest on the
  block's equivalence proofs, and the top level of the revision has no
  module proof, so its block lockstep runs stand for it.
- The test of the pair proof finds the wrong lane patch apart in its state
  four steps after reset, but its search for a difference at the ports
  stops at its limit before the first estimate.
- The grade's routing margin stays open (run 11, section 4).
- The run took 147 minutes on one machine with 15 cores. No other machine
  was timed.
