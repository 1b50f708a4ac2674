# ============================================================================
# post_cts.tcl : transition repair after hold repair, for the grade
# ============================================================================

# Hold repair runs after the electrical repair of the clock tree stage, and
# in the trial it left a clkbuf_1 hold buffer driving 300 um of wire (1.31 ns
# at ss_100C_1v60). The grade repairs transitions again to 0.9 ns, which
# leaves routing room under the 1.0 ns limit, and then hold once more.
set_max_transition 0.9 [current_design]
repair_design
repair_timing -hold -hold_margin $hold_margin
repair_design

detailed_placement
check_placement -verbose
