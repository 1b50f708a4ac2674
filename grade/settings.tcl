# ============================================================================
# settings.tcl : flow settings of the 125 MHz grade
# ============================================================================

# Appended to the grade's copy of flow/common.tcl, so that a setting here
# replaces the base's value and the base's stage scripts run unchanged.

# Growth of the cell area from the netlist to the routed design, measured by
# the trial in the base's outline: 679,677 um2 of netlist cells routed at
# 900,569 um2 with taps.
set routed_growth      1.325

# The route stage's second transition repair, on the global routes, is left
# out. The closing rounds of this revision repair what the route stage
# leaves, on the extracted detailed routes.
set route_slew_on_routes 0
