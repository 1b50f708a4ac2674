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
