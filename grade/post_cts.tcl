# ============================================================================
# post_cts.tcl : transition repair after hold repair, for the grade
# ============================================================================

# Hold repair runs after the electrical repair of the clock tree stage, and
# in the trial it left a clkbuf_1 hold buffer driving 300 um of wire (1.31 ns
# at ss_100C_1v60). The grade repairs transitions again, aiming at 0.9 ns to
# leave routing room under the 1.0 ns limit, and then hold once more. What
# routing still leaves over the limit is mended by the closing ECO rounds.
set_max_transition 0.9 [current_design]
repair_design
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose
