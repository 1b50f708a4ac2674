# ============================================================================
# eco_settings.tcl : settings of the closing ECO rounds of version 2
# ============================================================================

# Appended to the revision's copy of eco/common.tcl. The thresholds come
# from the correlation of the closing rounds with sign-off (Design Plan,
# section 11.1). On long met4 nets in the column gap between the SRAMs
# this extraction gave 0.70 of sign-off's slew (0.797 against 1.140 ns),
# so every pin over 0.68 of the limit is repaired. This timer
# read up to 0.028 ns more hold slack than sign-off at the 99th percentile
# of the endpoints near the worst.
set eco_near_slew      [expr {0.68 * $eco_max_slew}]
set eco_hold_margin    0.03

# The surveys time the output budgets as sign-off times them.
rename load_one_corner load_one_corner_as_read
proc load_one_corner {db corner spef sdc} {
    load_one_corner_as_read $db $corner $spef $sdc
    uplevel #0 [list source v2/port_budgets.tcl]
}

# Buffers at the far end of a net routed around the macro rows are not
# moved to the column gap. The rounds of this revision close without it.
set eco_gap_moves      0
