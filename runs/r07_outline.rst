..  ==========================================================================
..  r07_outline.rst : resized outline and the drop at the strap ends
..  ==========================================================================

==================================
Run 07: Outline and Feed Points
==================================

1. Cause
========

The layout of commit 0e7e6bd was routed at 57.7% by the plan's definition of
utilization, although its core was sized for 55%. The floorplan script took
the placed cells as 1.24 times the netlist's cell area, but routing added the
clock tree, the hold buffers and more repair, and the routed cells and taps
were 1.318 times the netlist. The floorplan check passed it, because it read
the placed design and allowed five points either side. Run on that layout's
routed DEF with the new tolerance, it fails:

.. code-block:: text

   FAIL  utilization            57.7% (892056 um2 over 1546702 um2, target 55 +/- 1)

The static drop was computed with every met5 strap fed over its whole
length, 0.83 mV (0.05%), while the chip joins the straps only at the block's
west and east edges.

2. Fix
======

The core is sized with a growth of 1.32 up to the routed design, and the halo
of the east macro column beyond the core edge is no longer counted as core
area. The floorplan check reads the routed DEF with one point of tolerance,
and a copy of the routed design with 19 rows removed (57.7%) fails it.

The first layout at the new size (die 1,789.40 x 2,676.48 um, before the
halo correction) routed at 54.1%. The second, at 1,785.26 x 2,668.32 um,
left six router violations on met4 at y = 1,029 um:

.. code-block:: text

   violation type: Short
        srcs: net:_0732_ net:VDD
        bbox = (484.6750, 1029.2800) - (485.0050, 1029.3450) on Layer met4

The pin edge of wbank4 and wbank5 had come to 0.4 um below a met5 strap, on
which the met4 straps of channel B end, so the strap ends stood beside the
SRAM pins. Each pin edge now keeps 3 um clear of every met5 strap, and the
row steps one routing cell into its channel where it would not. The third
layout routed with no violation and no antenna fault.

The sign-off configuration includes signoff/pac.sources.toml, which
scripts/power_sources.py writes from the routed DEF: a feed point at the west
and east end of every met5 strap, 96 on VDD and 98 on VSS.

3. Results
==========

The whole sign-off run with ``--record`` at commit 241d6a6 (build/signoff/full3,
1,570 s with 10 jobs) passed 29 checks, and wrote runs/signoff.csv. The
layout before and after is compared below. Densities are those of the
floorplan check on the routed DEF.

=================================  =====================  =====================
Figure                             0e7e6bd (full2)        241d6a6 (full3)
=================================  =====================  =====================
Die                                1,770.54 x 2,646.56    1,785.26 x 2,668.32
Die area (um2)                     4,685,840              4,763,645
Routed utilization                 57.7%                  54.4%
West strip density                 64.9%                  61.0%
Channel A, B, C densities          50.2, 49.6, 60.7%      48.1, 47.4, 57.3%
Setup WNS, ss_100C_1v60            +0.524 ns              +0.602 ns
Setup TNS                          0                      0
Hold WNS, ff_n40C_1v95             +0.087 ns              +0.072 ns
Clock insertion / skew, ss         3.37 / 0.278 ns        3.88 / 0.378 ns
Static drop, worst rail            0.83 mV (0.05%) [1]    5.1 mV (0.28%) [2]
Placed cells                       69,720                 71,191
Standard-cell area (um2)           867,109                857,925
Power, tt_025C_1v80                176.7 mW               177.0 mW
=================================  =====================  =====================

[1] Fed over every met5 strap. [2] Fed at the strap ends. Both rest on the
SRAM's typical-only view and are estimates.

The worst setup path is still the peak picker's interpolation divider
(``g_lane[2].u_peak.rest[30]`` to ``trial_low[10]``). Clock insertion grew by
0.5 ns with the longer trunk to the wider strip and stays under the 4.5 ns of
the plan. The drop is six times that of the full-length feed and about 1.7 mV
above the plan's estimate of 3.4 mV, well within the 54 mV limit.

The die goal of the locked limits (4,720,000 to 4,810,000 um2) is met.
