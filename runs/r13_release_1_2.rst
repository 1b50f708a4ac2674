..  ==========================================================================
..  r13_release_1_2.rst : spares, metal change and release 1.2
..  ==========================================================================

=================================================
Run 13: Spare Cells, Metal Change and Release 1.2
=================================================

1. Run
======

Release 1.2 is commit c687cde. It holds the five revisions: the base, its
ECO, the ECO with spare cells (``pac_eco_spares``, the next stepping's
tape-out database), the metal-only change on it (``pac_metal_eco``) and the
125 MHz grade. ``make release`` was run once from a clean clone of that
commit placed beside the project's checkout, so that sign-off's lock check
compared the locked files, with an empty HOME and the default of 10 jobs.
It rebuilt every revision from the committed files, ran the whole sign-off
of each with ``--release``, the project's checks of each, and wrote and
read back the hand-off views of all five. It ended with exit 0 after
7,910 s (132 minutes). The verdicts are given below.

==============  ================================  ============  ======  ==========================
Revision        Configuration                     Verdict       Checks  Not applicable
==============  ================================  ============  ======  ==========================
Base            ``signoff/pac.toml``              SIGNOFF PASS  30      frozen, rebuilt, levels,
                                                                        faults
ECO             ``signoff/pac_eco.toml``          SIGNOFF PASS  31      rebuilt, levels, faults
Spares          ``signoff/pac_eco_spares.toml``   SIGNOFF PASS  31      rebuilt, levels, faults
Metal change    ``signoff/pac_metal_eco.toml``    SIGNOFF PASS  31      rebuilt, levels, faults
Grade           ``signoff/pac_125.toml``          SIGNOFF PASS  31      rebuilt, levels, faults
==============  ================================  ============  ======  ==========================

The frozen checks of the spares (8 items) and of the metal change (7
items) compare with the ECO's and the spares' final DEF. The metal
change's bench, coverage and mutant checks ran the patched bench on the
patched RTL, and its equivalence and RTL checks took the patched RTL and
its own synthesis. The lock check passed in all five.

Excerpts are kept in runs/signoff/release12_pac_excerpt.txt,
release12_pac_eco_excerpt.txt, release12_pac_eco_spares_excerpt.txt,
release12_pac_metal_eco_excerpt.txt, release12_pac_125_excerpt.txt and
make_release12_excerpt.txt.

2. Failures on the way
======================

Each failure below was met while the two revisions were built, and is
fixed in the release commit.

- The first spare grid, at a pitch of 250 um, gave 29 points outside the
  macros and 41 groups, short of the plan's count of about 50. A pitch of
  220 um gives 36 points and 48 groups (Hearst-PAC Design Plan, section
  8.2).
- The first metal change named an inverter and its output net both
  ``u_regs.id_read8_high``. Sign-off's netlist reader refused the name, and
  the parasitics check found one net without parasitics. Every used spare
  is now named after its function and every new net after its signal.
- In the same change the clear of REJECTED was a nand of the STATUS write
  net and write data bit 4. That net is driven by a ``nor2b_1`` with four
  loads, and the fifth load and its 98 um of wire took it to 1.16 ns at
  ss_100C_1v60, against the 1.0 ns limit:

  .. code-block:: text

     fail slew/func/ss_100C_1v60: 6 pins over; worst u_regs.rejected_clear/A 1.16 ns (at most 1)

  The clear is now built beside the access decode from its strong inputs,
  the ``nand2_2`` of access and write and the ``nor2b_4`` STATUS select
  (three spares in place of one), and the electrical check passes.
- The released bench, run on the patched RTL, failed four runs where it
  should: its vectors expect STATUS to read 0 after lines with rejected
  pairs, and ID to read version 0x01. The revision's bench reads vectors
  that the generator writes from the patched model (``tests/cases/metal/``),
  and ``make check-metal-cases`` holds them to the model.
- The first proof of the changed netlist ran the base's equivalence target
  in a make of the patched RTL, which built that RTL's whole layout in the
  revision's folder and overwrote the new chain table there. The proofs now
  run from a target of their own, and the chain table is written under
  ``final/``.
- The first release run stopped after 169 s: in a clean clone the metal
  change's first stage found no ``final/`` folder for the chain table. The
  rule now makes it, and the release was run again from commit c687cde.

3. Figures
==========

The figures of the five sign-off runs and of the project's checks are
listed below. Power and drop rest on the SRAM's typical-only view and are
estimates. The worst transitions are those of the cells' pins, read by
``make transition-survey`` on the release's layouts with sign-off's
extraction rules, since sign-off's electrical check orders pins by slack
against each pin's own limit.

=========================================  ==========  ==========  ==========  ==========  ==========
Figure                                     Base        ECO         Spares      Metal       Grade
=========================================  ==========  ==========  ==========  ==========  ==========
Setup slack, worst, ss_100C_1v60           +0.602 ns   +0.606 ns   +0.606 ns   +0.606 ns   +0.252 ns
Hold slack, worst, ff_n40C_1v95            +0.072 ns   +0.049 ns   +0.050 ns   +0.050 ns   +0.062 ns
Worst transition, data pins, ss            1.299 ns    0.949 ns    0.949 ns    0.949 ns    0.850 ns
Worst transition, clock pins, ss           0.225 ns    0.251 ns    0.251 ns    0.251 ns    0.249 ns
Transition limit                           1.5 ns      1.0 ns      1.0 ns      1.0 ns      1.0 ns
Power, full load, tt (estimate)            176.97 mW   177.01 mW   177.03 mW   177.04 mW   223.44 mW
Clock insertion, every sink of clk, ss     3.910 ns    4.063 ns    4.064 ns    4.064 ns    3.807 ns
Clock skew, every sink of clk, ss          0.435 ns    0.447 ns    0.444 ns    0.444 ns    0.342 ns
Sinks of clk                               15,389      15,389      15,389      15,390      15,389
Hold-buffer area                           0.395%      0.395%      0.392%      0.392%      0.369%
Cells changed against the base             none        126         798         798         own layout
Scan flops in 14 chains                    15,460      15,460      15,460      15,461      15,460
Mutants, all modules / control             28/30,      28/30,      28/30,      27/30,      28/30,
                                           18/20       18/20       18/20       18/20       18/20
Cell area                                  857,925     858,731     865,217     865,217     880,598
                                           um2         um2         um2         um2         um2
=========================================  ==========  ==========  ==========  ==========  ==========

The base, ECO and grade figures equal those of release 1.1. The ECO's
checks do not run the scan shift, so its figure is the base's, whose chains
it keeps. The metal change's mutant draw is over the patched RTL, whose
changed register file moves the draw, and it has one survivor more than
the others: mutant 9, bit 10 of LINES.PROCESSED stuck at 0. Only a run of
1,024 processed lines, about 3.6 million cycles, could show it, far beyond
the bench's time, so it is listed here and gets no test. None of the 30
mutants falls in the new logic, which the six wrong copies of the bench's
test cover instead (Hearst-PAC Test Cases, section 8).

4. Spares and metal change
==========================

The spares check counted 48 groups (36 on the grid, 4 each around the
register file, the controller and the update stage), 672 cells and
6,486.2 um2. The ECO's cells and the spares together are 798 instances,
1.125% of the base's 70,955. The metal change used 11 spares from groups
22, 36, 37 and 39, changed 26 nets (13 new, 13 reconnected) and added
1,157.6 um of wire (met1 +21.0, met2 +442.6, met3 +443.8, met4 +250.3 um).
The router also laid 3 nets again whose pins did not change. Chain 8 is
one flop longer (1,184), and the scan shift through all 14 chains passed
with 15,461 flops, every scan flop but the 95 unused spare flops in a chain.
The clock-tree check read the new sink among 15,390 at every corner in
both modes. Both the resynthesized patched RTL and the changed netlist were
proved equivalent to the patched RTL.

.. code-block:: text

   metal_eco: 11 spares used
   metal_eco: 26 nets changed, wire before and after in um
   metal_eco: wire of the changed nets: 2188.8 um before, 3346.4 um after, +1157.6 um added
   scan_shift: PASS, 15461 flops in 14 chains
   clock_tree: clk      15390 sinks, insertion 4.064 ns (limit 4.50, 4.267 derated) at u_wbank7.u_macro/clk0

5. Layouts unchanged
====================

The release run's synthesized netlists of the base and the grade, the
base's routed DEF and netlist, the ECO's final DEF and netlists and the
grade's routed and final DEF and netlists are byte-identical (SHA-256) to
those of a build of release 1.1 (commit e69b3af) on the same machine, so
``pac``, ``pac_eco`` and ``pac_125`` build as released. The spares' and the
metal change's final DEF and netlists and the patched RTL's synthesis are
byte-identical to those of the working builds that were signed off before
the release commit (build/signoff/pac_eco_spares and pac_metal_eco, the
latter with ``--record``).

6. Not checked
==============

- The SRAM figures, and with them power, drop and the timing of paths into
  and out of the SRAMs, rest on the SRAM's typical-only view.
- ``make mutant-proofs`` is not part of the release run, and fails on
  mutant 22 (run 04, sections 4 and 5), which the scheduler's bench kills.
- No drawn mutant falls in the metal change's new logic. A STATUS read on
  the edge on which REJECTED first sets is not tested.
- The metal change was made and signed off once. No second change was
  made on the remaining 661 spares.
- The grade's routing margin stays open (run 11, section 4).
- The run took 132 minutes on one machine with 15 cores. No other machine
  was timed.
