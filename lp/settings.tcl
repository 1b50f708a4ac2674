# ============================================================================
# settings.tcl : flow settings of the low-power revision
# ============================================================================

# Appended to the revision's copy of flow/common.tcl, so that a setting here
# replaces the base's value and the base's stage scripts run unchanged.

# Growth of the cell area from the netlist to the routed design, measured by
# the trial at 1.297: 604,826 um2 of netlist cells routed at 817,659 um2 with
# taps after the closing rounds, a growth of 1.352 and 57.4% routed. For this
# netlist the base's floorplan finds no macro rows clear of the met5 straps
# with figures from 1.299 to 1.366 (core heights of 2,592 to 2,611 um), so
# the next figure that places them is used, and the revision routes at
# 54.2% (816,792 um2 with taps, run 14).
set routed_growth      1.368

# The route stage's second transition repair, on the global routes, is left
# out. The closing rounds of this revision repair what the route stage
# leaves, on the extracted detailed routes.
set route_slew_on_routes 0
