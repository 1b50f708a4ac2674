..  ==========================================================================
..  r20_register_port_reset.rst : register port reset fix in every revision
..  ==========================================================================

===================================================
Run 20: Register Port Reset Fix in Every Revision
===================================================

1. Fault and fix
================

The core reset seen on ``reg_clk`` cleared the acknowledge synchronizer
asynchronously, so the assertion of ``rst_n`` reached the D inputs of
``req_level``, ``ack_out`` and the 32 read data holding flops, which it does
not reset (Design Review, case 32). In commit 34b7995 the synchronizer is
reset by the register port reset alone, and the core reset seen on
``reg_clk`` gates only the set of ``ack_out``. An answer that meets the core
reset clears the request level with no acknowledge, and the port starts the
access again from the held request (Design Plan, section 3.4). The locked
testbench passes on the new RTL (``make test``), and so does the mutant
check, with the survivors of release 1.5 (11, 22, 95 and 106 in the base's
draw; 11 is release 1.5's mutant 10, renumbered).

``make regport-reset-bench`` runs two copies of the block, with ``rst_n``
falling 0.1 ns before a ``reg_clk`` edge in one and 0.1 ns after it in the
other, and gives each flop of the port the value of one copy or the other,
bit by bit, as a skew between their paths would. It covers the start,
answer and done edges of a GAIN read and write at seven ``clk`` phases,
1,400 trials in about 3 s.

=========================================  ==============  ==================================
RTL                                        Trials failed   First failed check
=========================================  ==============  ==================================
mended (commit 34b7995)                    0 of 1,400      none
``tests/cases/regport_reset_clear.patch``  46 of 1,400     ``read_value`` 31, ``write_lost`` 15
=========================================  ==============  ==================================

2. Layout
=========

The new RTL changes the synthesized netlist of every revision, so each was
laid out again. The grade, the low-power revision and version 2 closed
their rounds on it with the flow of release 1.5 (41, 70 and 122 misses
found, none left). The base and its ECO did not. The trials below were
built from the working tree in the project's build folder, and each was
judged by the ECO's survey at ss_100C_1v60 and by its table of misses left.

=========================================  ===============  ==============  ====================
Flow                                       Base setup, ss   Base worst      ECO misses left
                                                            transition, ss
=========================================  ===============  ==============  ====================
release 1.5's                              +0.650 ns        2.719 ns        2 of 761
repair of transitions after hold repair    +0.661 ns        1.519 ns        1 of 792
repair on the global routes                -0.910 ns        1.378 ns        not run
the same with setup repair                 +0.530 ns        1.371 ns        1 of 709
the same with a 30% slew margin            +0.646 ns        1.362 ns        2 of 750
ECO buffers moved to the column gap        +0.646 ns        1.362 ns        0 of 750
the same without the slew margin           +0.530 ns        1.371 ns        0 of 709
the base's released pins                   +0.255 ns        1.373 ns        0 of 864
every route-stage buffer fed across        +0.597 ns        2.076 ns        not run
the macro rows moved to a corridor
only those that miss 1.0 ns moved          +0.268 ns        2.531 ns        not run
the same, with the moved buffers' nets     +0.252 ns        1.245 ns        0 of 910
repaired (final)
=========================================  ===============  ==============  ====================

Sign-off read the base with its released pins at 1.521 ns on one pin
(``load_slew12875/A``) against its 1.5 ns, where the ECO's survey read
1.373 ns, and failed its electrical group. Its electrical and slack groups,
run alone, pass on the final base.

- On release 1.5's flow a hold buffer of the route stage (``hold12544``, a
  ``clkbuf_1``) stood beside the input buffer of ``s_axis_tdata[27]`` and
  drove 650 um to its flop, 2.72 ns of transition against the base's
  1.5 ns. Repair buffers also drove nets between two channels of the macro
  rows on the east side, which the global route takes through the column
  gap, about 2,300 um where the repair's estimate saw 950 um.
- The route stage now repairs transitions, setup and hold once more on the
  global routes and routes the changed nets again (``route_slew_on_routes``
  in flow/common.tcl). Without the setup repair the stage ended at
  -0.910 ns. The slew margin of 30% changed no result and was dropped.
  That repair's own buffering still fed buffers across the macro rows.
  Each such buffer whose input misses 1.0 ns on the global routes is
  moved along its row to the column gap, or to the west strip where that
  is nearer, and the nets it then drives are repaired (11 buffers, 1.035
  to 1.870 ns, on the final base). Moving every buffer fed across the rows
  (46) gave 2.076 ns at a crossbar pin, whose cause was not traced, and
  moving a ``buf_1`` without repairing its output gave 2.531 ns at its
  load.
- The ECO's own buffering made nets of the same kind, which its estimate
  passed and its extraction read at 1.085 to 1.240 ns. A buffer that still
  misses at the far end of such a net is now moved along its row to the
  column gap (``eco_gap_moves`` in eco/common.tcl).
- The base's pin placement follows its netlist, and 181 of its 281 signal
  pins had moved, which version 2's frozen check found (151 changes of pin
  order). The base now places them from the table of its released pins,
  as the other revisions do.
- The metal change searched for the inverted ID select in one form of the
  address decode. On the new netlist synthesis builds it as a ``nand2b``
  of an ``or4`` and a ``nor3b``, behind a pair of repair inverters, and the
  search now takes both forms. Its two new loads on the STATUS select, a
  ``nor2_2`` that drives the reads of five registers, gave 1.245 ns, so
  they hang on a spare ``buf_8`` beside the select's driver. The change
  uses 12 spares and changes 26 nets. Its router laid 127 nets with
  unchanged pins again (3 in release 1.5), which the frozen check allows.
- The grade's die is 0.46 um narrower on the new netlist, so its supply
  feed points were written again (``make grade-power-sources``).

The grade, the low-power revision and version 2 turn both flow changes off
in their settings, so their layouts are those that closed on release 1.5's
flow.

3. Sign-off
===========

Each revision was signed off by a whole run with ``--record`` and 10
jobs, one at a time: the grade, the low-power revision and version 2 from
a clean clone of commit 735223b, the base from a clean clone of commit
0d45796, and the low-power revision again at commit bae51b7 in the
project's build folder. No whole run of the ECO, the spares or the metal change was
made. Sign-off's electrical and slack groups were run alone on the metal
change as commit 645a65e builds it, in the project's build folder, and the
ECO and the spares were not judged themselves. Excerpts are in
runs/signoff/run20_*_excerpt.txt. CI on a clean clone of commit bae51b7
passed 98 of 98 steps in 51 minutes beside other runs, and its final DEFs
of the base, the grade, the low-power revision and version 2 are SHA-256
identical to those that the whole runs read.

============================  ========  =============  ===================================================
Revision                      Commit    Verdict        What failed
============================  ========  =============  ===================================================
``pac``                       0d45796   FAIL, 28       DRC: 2 mcon shapes of rule ct.1_b at
                                                       (1194.27, 2188.49)
``pac_eco``                   645a65e   not judged     (its nets below are kept by the metal change)
``pac_eco_spares``            645a65e   not judged
``pac_metal_eco``             645a65e   groups only    electrical: 6 pins over 1.0 ns, worst
                                                       ``rebuffer68/A`` 1.098 ns, on nets of the ECO
``pac_125``                   735223b   FAIL, 29       electrical: 6 pins over 1.0 ns, worst the tied
                                                       input ``u_wbank4.u_macro/addr1[0]`` at 1.173 ns
``pac_lp``                    735223b   FAIL, 28       antenna: the tie net of ``u_wbank6.u_macro/clk1``
                                                       on met4, ratio 11,380 against 400; electrical:
                                                       7 pins over 1.0 ns, worst 1.108 ns
``pac_lp``                    bae51b7   PASS, 30       none
``pac_v2``                    735223b   PASS, 30       none
============================  ========  =============  ===================================================

Every failure is a transition, antenna or drawing fault of the new
layouts. Setup, hold, equivalence, the bench, gate simulation, crossings,
mutants and LVS passed in every whole run, and slack in the metal
change's groups. ``pac_v2``'s figures against
release 1.5's are listed below, and runs/signoff.csv holds them and those
of ``pac_lp`` at commit bae51b7: 88.60 mW of standard cells over the
workload (at most 95 mW), setup +0.585 ns and hold +0.064 ns.

==========================================  ==============  ==============
Figure                                      Release 1.5     Run 20
==========================================  ==============  ==============
Standard cells over the workload, tt        85.260 mW       84.688 mW
Standard-cell area                          784,296 um2     782,922 um2
Setup slack, worst, ss_100C_1v60            +0.307 ns       +0.310 ns
Hold slack, worst, ff_n40C_1v95             +0.061 ns       +0.087 ns
Power, full load, tt (estimate)             146.29 mW       145.72 mW
Clock insertion / skew, every sink, ss      3.854 / 0.493   3.742 / 0.411
Hold-buffer area                            0.269%          0.158%
Utilization, routed                         54.3%           54.2%
Idle over busy, standard cells              2.8%            2.6%
==========================================  ==============  ==============

The ECO's three trial settings were judged by the same groups and then
taken back, because none cleared the electrical group. A closing threshold
of 0.68 of the limit, as version 2 uses, left ``rebuffer68/A`` at 1.097 ns,
a net of an ``inv_6`` from the east channel to the west strip that the
ECO's extraction reads under 0.68 ns. Splitting every net whose pins span
more than 1,000 um as well (683 cells changed) moved the worst pin to
``rebuffer156/A`` at 1.266 ns. The tie padding of the ECO's legalization
then also had to leave out cells that an earlier round's router placed.

The low-power revision was built again with version 2's SRAM tie cells
and version 2's closing threshold of 0.68 (commit bae51b7). Its closing
rounds first stopped on the tie padding check of their legalization, which
now reads the rows without the padding. Its antenna and electrical groups
then passed, and its whole run is listed above. The grade was built with
the same tie cells alone: its electrical group passed, but three of the
new tie nets broke the antenna rule on met4 (ratios 411.6 to 413.0 against
400), so the change was taken back and the grade keeps the layout of
commit 735223b.

The project's checks passed on every revision's build: the floorplan,
layout, four-state, equivalence, gate-rule and register port checks of
the base, the ECO's, the spares' and the metal change's checks at commit
0d45796 (the metal change before its spare buffer),
``make lp-checks`` (again at commit bae51b7), ``make grade-checks`` and
``make v2-checks``. The views
of the base, the ECO, the spares and the metal change were written and
read back at commit 0d45796. Those of the other three stopped on a full
disk and were not run again.


4. Not checked or open
======================

- Five revisions do not pass sign-off on the new layouts, so only
  ``pac_v2`` and ``pac_lp`` are signed off with the register port fix.
  The signed-off layouts of the other five are those of release 1.5,
  which predate it.
- The grade's SRAM port 1 inputs hang on shared tie nets. With version
  2's tie cells three of its new tie nets break the antenna rule by 3%.
- ``make lp-checks`` passed on ``pac_lp``'s layout at commit bae51b7, but
  its views were not written again.
- The base's DRC fault was not traced to its net.
- The ECO's extraction reads some long nets more than 38% lighter than
  sign-off's, for a cause not found.
- The whole runs of the ECO, the spares and the metal change were not
  made, and no run used the release bars.
- Only version 2's and the low-power revision's figures are recorded in
  runs/signoff.csv. The other rows stay release 1.5's.
- The metal change's router laid 127 nets with unchanged pins again,
  which its frozen check allows.
- Power, drop and the timing of paths at the SRAMs rest on the SRAM's
  typical-only view and are estimates.

