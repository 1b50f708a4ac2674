..  ==========================================================================
..  r11_grade_closure.rst : closure and sign-off of the 125 MHz grade
..  ==========================================================================

====================================
Run 11: Closure of the 125 MHz Grade
====================================

1. Setup
========

The grade is built by ``make grade-final`` in build/pac_125 from the frozen
RTL with no patch, its constraints at 8.0 ns, the base's flow with the
grade's settings and hooks, and the next stepping's two ECO rounds with the
grade's constraints as its closing stage. The trial (run 09) had shown that
every class of paths meets 8 ns after the placement's repair, so closure
dealt with the outline, transitions, congestion and the pins. Each
candidate below was built in a folder of its own and judged by the flow's
reports, the ECO rounds' surveys and sign-off's timing and electrical groups
before the next was built. The layout is deterministic at 8 threads: two
builds of the same inputs in different folders gave byte-identical DEFs.

2. Candidates
=============

======  =====================================================  ==================================================
Build   Change against the one before                          Result
======  =====================================================  ==================================================
c1      core sized from the trial's growth of 1.325; after     55.1% routed; flow setup +0.14 ns; ECO at 0.95 ns:
        the tree, transitions repaired to 0.9 ns and hold      65 misses, 19 buffers; sign-off: setup met, two
        again; ECO rounds with the grade's constraints         pins at 1.076 ns (electrical fails)
c2      setup repair added to the hook after the tree          879 hold buffers, global routing overflows;
                                                               rejected
c5      hook aims transitions at 0.7 ns                        setup -0.47 ns after routing, transitions up to
                                                               1.47 ns; rejected
c6      ECO rounds repair every pin over 0.85 ns               ECO fails: the second round's new wires in the
                                                               west mouth of channel A reach 1.17 ns
c7      soft blockages at the west mouths of channels A and    no congestion warning, detailed routing 35 s in
        B, with c1's hook and c6's ECO threshold               place of 124 s; ECO passes with 86 buffers;
                                                               sign-off: setup +0.335 ns, hold +0.059 ns,
                                                               electrical passes
c8      signal pins placed from the base's pin table           pin order the base's; see section 5
======  =====================================================  ==================================================

c3 and c4 rebuilt c1 from the committed scripts and gave the same layout.

c1: the electrical failure was one net, an ``inv_8`` driving 0.31 pF, which
sign-off's extraction read at 1.076 ns and the ECO rounds' own extraction at
0.939 ns, below the rounds' threshold of 0.95 ns. The rounds' survey reads
this kind of net up to 15% faster than sign-off, so the grade's rounds
repair every pin over 85% of the 1.0 ns limit (``grade/eco_settings.tcl``).

c2: a setup repair after the tree, ahead of hold repair, swapped cells on
paths that met and made hold repair insert 879 buffers; the extra cells
overflowed global routing in the west strip. The hook keeps to transitions
and hold.

c5: a tighter transition target after the tree put buffers on long nets
ahead of routing, which lengthened the paths that routing then detoured.

c6: with the 0.85 ns threshold and no other change, the second round's
reroutes ran through the west end of channel A, where global routing asked
up to 136% of the tracks near (414, 2042 to 2208) um, between the SRAMs'
control pins and the bank port bands. The layout picture showed the placer
filling that mouth with logic. The soft blockages of
``grade/pre_global_place.tcl`` keep the placer out of each mouth, from the
west strip to the first data pin, (361.2, 1045.8) to (451.5, 1195.8) um and
(361.2, 2067.0) to (451.5, 2210.1) um; with them the warning was gone.

c8: c7 passed sign-off's timing and electrical groups, but its pins had been
placed by the base's floorplan script for the grade's own netlist and die,
and sign-off's frozen check, set to compare ports and pin order with the
base's routed DEF, failed on 148 pins whose order along the west edge had
changed (build/signoff/g_frozen0). The grade now places its signal pins from
a table written from the base's routed DEF (``grade/base_pins.tsv``,
``grade/post_floorplan.tcl``). West pins keep their offset from the clock
pin, which both floorplans place at the die's middle, 2.72 um higher in the
grade, and north and south pins keep their distance from the west edge.

3. Paths and repairs of the grade
=================================

The worst setup endpoints of the closed grade by unit are given below, read
by ``make grade-path-classes`` on the final
database with the closing rounds' slow-corner extraction (worst slack
+0.21 ns there, against +0.252 ns in sign-off). 5,019 endpoints are under
2.0 ns of slack.

===================  =========  ==========  ===============================================
Unit                 Endpoints  Worst (ns)  Worst register (from)
===================  =========  ==========  ===============================================
Peak pickers         408        +0.212      diff_high (left)
Aperture             751        +0.226      c_sum (b_accept)
Lanes                3,031      +0.280      prod_sum (digit_copy)
Update stage         373        +0.319      bank1_csb (core reset)
Crossbar             215        +0.489      csb_q (core reset)
Controller           1          +0.553      frame_start_q (frame_start)
Capture              48         +0.729      line_ok (s_axis_tvalid)
Register file        51         +1.003      reject_count (reject_inc)
===================  =========  ==========  ===============================================

Every loop of the plan's list met 8 ns after layout repair: the divider step
of the peak pickers, the fit accumulator of the aperture and the reject
counter. No RTL patch and no useful skew was used. The layout flow's own
figures were +0.60 ns of setup after placement, +0.36 ns after the tree and
its hook, and +0.27 ns after routing and repair, with hold +0.09 ns at the
flow's corner.

The closing rounds found 10 pins over 1.0 ns and 170 over 0.85 ns at
ss_100C_1v60, in both modes, and no hold or clock miss. They added 26
buffers and 4 cells of antenna repair, 30 changed cells or 0.040% of the
routed design, and left no pin over 0.85 ns in their own survey.

4. Routing margin
=================

The route stage routes globally twice, before and after its repair. The
figures of the first global route are read from the route log of the final
grade (c8) and of the base's release layout, and are given below under the
router's two measures. An overflowed edge is a gcell edge whose wires need
more tracks than it has. The share above full is the share of the die's
gcells whose demand exceeds 100% of what the router estimates detailed
routing can fill there.

================================================  ===============  ===============
Figure of the first global route                  Base, release    Grade, c8
================================================  ===============  ===============
Overflowed gcell edges, first routes              15,749           16,988
Extra rip-up and reroute iterations               4                7
Overflowed gcell edges at the end                 0                0
Share of gcells above 100% of detailed fill       5.5%             9.5%
Tightest gcell, demand over detailed fill         118%             121%
Tightest gcell, lower-left corner (um)            (427.8, 1035.0)  (455.4, 2042.4)
Wire off the tracks after detailed routing        10.6%            35.3%
================================================  ===============  ===============

The second global route, after repair, writes every overflowed gcell edge
to a congestion report, and the stage stops on any. It wrote none for
either layout, but it prints no share above full. The closing rounds' incremental
global routes print neither figure. c7 read 6.0% above full on its first
global route.

So the grade's global route did not overflow at its end, but nearly one
tenth of its gcells ask more than the router expects detailed routing to
fit, against one twentieth in the base. The tightest gcell lies just east
and south of the upper mouth's soft blockage, (361.2, 2067.0) to (451.5,
2210.1) um, at the west end of channel B. The router warned before detailed
routing that the tracks could not carry the wires and routed the upper
layers off them, and detailed routing placed 35.3% of the wire off the
tracks, against 10.6% in the base. It ended with no violation, and
sign-off's routing, DRC and LVS checks passed. The grade's routing margin
is thinner than the base's and is listed as open. The next steps would be
to extend that blockage east to x = 483 um and south to y = 2042 um, where
the tightest gcell lies, to read the congestion map of the first global
route for the other gcells above full, and to route the upper layers on
their tracks, judged at global route by the share above full.

5. Results
==========

The figures below are sign-off's whole run with ``--record`` at commit
9bde793 (build/signoff/g_full2, SIGNOFF PASS, 30 checks pass, 24 minutes
with 10 jobs while the project's checks ran beside it) and the project's
checks of ``make grade-checks`` on the same layout. The layout picture of
the closed grade is runs/pac_125_layout.png.

=========================================  ===============  ==================================
Figure                                     Limit            Grade
=========================================  ===============  ==================================
Period of clk                              8.0 ns           8.0 ns, met
Setup slack, both modes, all corners       >= 0             +0.252 ns (ss_100C_1v60)
Hold slack, 0.06 ns uncertainty            >= 0             +0.062 ns (ff_n40C_1v95)
Transition, every pin, every corner        1.0 ns           no pin over
Clock insertion, every sink, ss [1]        <= 4.5 ns        3.807 ns (3.998 ns derated)
Clock skew, every sink, ss [1]             <= 0.6 ns        0.342 ns
Clock-tree slew, ss / tt / ff, both modes  <= 1.0 ns        0.249 / 0.145 / 0.100 ns
Clock insertion and skew, registers        none             3.693 ns and 0.395 ns (sign-off)
Hold-buffer area                           < 2%             0.369% (733 buffers)
Utilization, routed (plan's definition)    55% +/- 1        55.3% (906,861 over 1,639,447 um2)
Density: west strip, channels A, B, C      <= 65%           62.9%, 44.0%, 49.4%, 59.2%
Die [5]                                    none then        1,787.56 x 2,673.76 um, 4.780 mm2
Core                                                        1,767.32 x 2,652.00 um
Cells: synthesized, as placed [4]          ceiling 140,000  61,277 and 75,565
Power, full load, tt [2]                                    223.4 mW
Static drop, VDD / VSS [2]                 <= 3%            0.32% (5.84 mV) / 0.34% (6.09 mV)
Standard cells busy / idle, tt [3]                          152.8 mW / 4.09 mW
Idle over busy [3]                         <= 15%           2.7%
Mutants, all modules / control             85% / 70%        28 of 30 / 18 of 20
Pin edges and order                        the base's       the base's (sign-off's frozen)
Scan shift through every chain             pass             14 chains, 15,460 flops
Four-state simulation                      pass             pass
Equivalence to the RTL                     proved           synthesized and final netlists
Gate rules                                 pass             pass
=========================================  ===============  ==================================

[1] The project's clock-tree check over the 15,389 sinks of ``clk``, the
SRAM clock pins included, with each corner's extraction by sign-off's
rules.

[2] Sign-off's workload run with ``clk`` at 8 ns: 35.9 mW in the clock
network, 65.0 mW in the flops, 42.0 mW in the logic and 80.6 mW in the
SRAMs, which rests on the SRAM's typical-only view and is an estimate, as
is the drop.

[3] The idle-power check with the bench's clock at 8 ns, over the busy
window of the workload (4.46 to 117.69 us) and 3 us of idle.

[4] 140,000 is the locked ceiling. The planned size is the base's, about
59,000 cells synthesized and 70,000 placed (Hearst-PAC Design Plan,
section 1.3).

[5] The die goal of 4,760,000 to 4,820,000 um2 was added to the grade's
locked limits after this run.

The second whole run, without ``--record``, compared the figures with the
record (see section 7).

6. Base and ECO unchanged
=========================

The base and its ECO were built with ``make synth layout eco`` in this
closure's build folder, and ``make`` found them up to date again at commit
0d013ee, after the grade's changes. Commit 01b9556 (release 1.0) was built
the same way in a separate clone. The synthesized netlist, the routed DEF
and netlist of the base and the ECO's final DEF and netlist are
byte-identical between the two, and each GDS is identical apart from the
dates of its library and structure records.

Whole sign-off runs of both on those layouts after the grade's changes
ended SIGNOFF PASS: the base at commit 425fc8f with 30 checks
(build/signoff/base_full5, setup +0.602 ns, hold +0.072 ns, 176.97 mW) and
the ECO at commit 63537bc with 31 checks, its frozen check included
(build/signoff/eco_full5, setup +0.606 ns, hold +0.049 ns, 177.01 mW), the
figures of release 1.0.

7. Second whole run
===================

The whole sign-off run without ``--record`` at commit 13646fd, on the same
layout (build/signoff/g_full3, 22 minutes with 10 jobs), ended SIGNOFF PASS
with 31 checks; its record check found the 22 recorded figures of the grade
unchanged. Excerpts of both runs are kept in
runs/signoff/grade_full2_excerpt.txt and grade_full3_excerpt.txt.

8. Not checked
==============

- The SRAM figures, and with them the power, the drop and the timing of
  paths into and out of the SRAMs, rest on the SRAM's typical-only view and
  are estimates.
- The closing rounds' extraction reads some nets up to 15% faster than
  sign-off's; the 0.85 ns threshold allows for it, and sign-off is the
  figure that counts.
- The lockstep run of the RTL patch checks does not catch a one-cycle lag
  of REJECTS, because the bench reads it once, long after its last count;
  only the module proof does. No patch is applied.
- Mutants 22 and 95 survive as in the base, where they were shown to change
  no port in any bench run, not proved equivalent.
- The grade's routing margin: 9.5% of its gcells lie above what the
  router expects detailed routing to fill, against 5.5% in the base, and
  35.3% of its wire lies off the tracks (section 4). Its global route ends
  with no overflowed edge, and routing and the decks are clean.
