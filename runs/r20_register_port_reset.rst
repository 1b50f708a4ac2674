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

=====================================  ==============  ==================================
RTL                                    Trials failed   First failed check
=====================================  ==============  ==================================
mended (commit 34b7995)                0 of 1,400      none
``tests/cases/regport_reset_clear.patch``  46 of 1,400   ``read_value`` 31, ``write_lost`` 15
=====================================  ==============  ==================================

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
the base's released pins (final)           +0.255 ns        1.373 ns        0 of 864
=========================================  ===============  ==============  ====================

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
  search now takes both forms. It uses 11 spares and changes 25 nets. Its
  router laid 113 nets with unchanged pins again (3 in release 1.5), which
  the frozen check allows.
- The grade's die is 0.46 um narrower on the new netlist, so its supply
  feed points were written again (``make grade-power-sources``).

The grade, the low-power revision and version 2 turn both flow changes off
in their settings, so their layouts are those that closed on release 1.5's
flow.

3. Sign-off
===========

SIGNOFF_SECTION

4. Not checked or open
======================

NOT_CHECKED_SECTION
