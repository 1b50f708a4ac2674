# ============================================================================
# eco_settings.tcl : settings of the closing ECO rounds of version 2
# ============================================================================

# Appended to the revision's copy of eco/common.tcl. The thresholds come
# from the correlation of the closing rounds' extraction with sign-off's
# (Design Plan, section 11.1). This timer read down to 0.90 of sign-off's
# slew at a pin, so every pin over 0.88 of the limit is repaired, and it
# read up to 0.028 ns more hold slack at the 99th percentile of the
# endpoints near the worst.
set eco_near_slew      [expr {0.88 * $eco_max_slew}]
set eco_hold_margin    0.03

# The surveys time the output budgets as sign-off times them.
rename load_one_corner load_one_corner_as_read
proc load_one_corner {db corner spef sdc} {
    load_one_corner_as_read $db $corner $spef $sdc
    uplevel #0 [list source v2/port_budgets.tcl]
}
