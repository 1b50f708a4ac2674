# ============================================================================
# settings.tcl : flow settings of version 2 in full layers
# ============================================================================

# Appended to the revision's copy of flow/common.tcl, so that a setting here
# replaces the base's value and the base's stage scripts run unchanged.

# Growth of the cell area from the netlist to the routed design. The
# low-power revision routed 604,826 um2 of netlist cells at 816,792 um2 with
# taps (run 14), a growth of 1.350. The spare groups add about 6,500 um2 and
# the classes removed at their cause take about 6,000 um2 away.
set routed_growth      1.352

# At this growth the core is between 2,592 and 2,611 um tall, where a row's
# pin edge lies within 3 um of a met5 strap both where it snaps and one
# routing cell into its channel. The search goes up to three cells either
# way, one cell away from the channel first.
set pin_edge_steps     3

# The chains are ordered by clock gate first and by location within a gate,
# so that a chain crosses from one gate to the next once for each gate.
set scan_order         gate

# Hold margins from the correlation of the layout's timer with sign-off at
# ff_n40C_1v95 on one layout (Design Plan, section 11.1): the 99th
# percentile of the amount by which each stage's view of the wires reads
# more slack than sign-off, with an allowance for the cells that later
# stages add. The setup margin of 0.1 ns covers the route stage's 0.088 ns.
set hold_margin        0.08
set route_hold_margin  0.10

# Clock tree. Leaves of up to 30 sinks within 80 um and a build target of
# 0.26 ns at ss_100C_1v60 gave 127.8 ps at the register clock pins at
# tt_025C_1v80 on a trial layout and 129.3 ps on the recovered one, at
# least 20 ps under sign-off's 150 ps (Design Plan, section 11.4).
set cts_build_slew     0.26
set cts_leaf_size      30
set cts_leaf_diameter  80

# The layout tool's own options for the setup repairs of placement and of
# the tree stage (Design Plan, section 11.3)
source tools/v2_repair_options.tcl

# The route stage's second transition repair, on the global routes, is left
# out. The closing rounds of this revision repair what the route stage
# leaves, on the extracted detailed routes.
set route_slew_on_routes 0
