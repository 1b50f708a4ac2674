..  ==========================================================================
..  r09_grade_trial.rst : trial of the 125 MHz grade on the frozen RTL
..  ==========================================================================

==================================
Run 09: Trial of the 125 MHz Grade
==================================

1. Setup
========

The frozen RTL was synthesized with the grade's constraints (clk at 8.0 ns,
60 ps of hold uncertainty, 1.0 ns of transition on data and clock paths) and
laid out by the base's flow in build/pac_125, in the outline that the base's
growth of 1.32 gives. No hook or RTL change was applied. The run was made
from the working tree ahead of commit e46e5ef, whose grade/settings.tcl
then held the base's growth. The path classes come from grade/path_classes.tcl
and grade/path_classes.py on the placed design.

2. Synthesis
============

The netlist has 61,287 cells and 679,677 um2 of standard cells, against
60,032 cells and 676,976 um2 for the base. Synthesis's own estimate missed
the clock by 1.02 ns. Its worst path is the register file's 16-bit line
counter, mapped as a ripple of 17 levels:

.. code-block:: text

   Endpoint u_regs/discarded_count[15]$_DFFE_PP0P_/D, slack -1.6350
   8.8229   arrival at u_regs/discarded_count[15]$_DFFE_PP0P_/D (sky130_fd_sc_hd__dfrtp_1)

A trial at high effort gave the same netlist size (60,880 cells) and the same
path (-1.67 ns on processed_count), so the grade keeps the base's synthesis
script.

3. Placement
============

The placement's setup repair rebuilt 398 logic cones, the counters among
them, and left +0.48 ns of setup slack with ideal clocks and no negative
slack. The endpoints under 2.0 ns of slack are listed below by unit, with the
worst register of each. The loops that the plan expected to miss by 0.6 to
1.5 ns at 8 ns (the divider step, the fit accumulator and the reject counter)
all met.

===================  =========  ==========  ===========================================
Unit                 Endpoints  Worst (ns)  Worst register (from)
===================  =========  ==========  ===========================================
Peak pickers         289        +0.48       spread_low (right); quotient (rest) +0.49
Update stage         271        +0.65       m_sum (fifo_out)
Lanes                1,420      +0.67       acc_sum (scan_count)
Aperture             193        +0.74       sum0 (sum0_carry)
Controller           1          +0.83       frame_start_q (frame_start)
Capture              36         +0.98       line_ok (s_axis_tvalid)
Crossbar             8          +1.00       csb_q (core reset)
Register file        17         +1.49       discarded_count (discarded_count)
===================  =========  ==========  ===========================================

4. Growth
=========

The growth of the standard-cell area from the netlist is compared with the
base's below. Areas are the floorplan check's, by the plan's definition of
utilization.

=================================  ==============  ==============
Figure                             Base            Trial
=================================  ==============  ==============
Netlist cells (um2)                676,976         679,677
Placed cells (um2)                 843,610         867,427
Placed growth                      1.246           1.276
Routed cells and taps (um2)        884,050         900,569
Routed growth                      1.306           1.325
Routed utilization                 54.4%           55.2%
=================================  ==============  ==============

The trial's routed cells grew 1.9% over the base's, which the base's outline
just holds (55.2%). The grade's core is sized from its own growth of 1.325.

5. Routed trial
===============

The trial routed with no violation and no antenna fault. Sign-off's timing
and electrical groups on it (build/signoff/g_trial) gave:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 150 s
           fail slew/func/ss_100C_1v60: 6 pins over; worst hold16586/A 1.31 ns (at most 1)
   PASS  slack        45 of 45 items passed, 151 s
   figures: period_ns=8 setup_slack_ns=0.2213 hold_slack_ns=0.054441

The six pins are on one net, which a clkbuf_1 hold buffer drives over 300 um.
Hold repair runs after the electrical repair of the clock tree stage, so
nothing repaired its transition. The project's clock tree check, with one
extraction for every corner, read 3.415 ns of insertion and 0.348 ns of skew
at ss_100C_1v60.

6. Not checked
==============

The trial was not signed off as a whole, and its power, drop and scan shift
were not measured. Only the sign-off command's timing and electrical groups
and the floorplan and clock tree checks were run on it.
