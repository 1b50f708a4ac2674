# ============================================================================
# eco_settings.tcl : settings of the low-power revision's closing ECO rounds
# ============================================================================

# Appended to the revision's copy of eco/common.tcl. Sign-off's extraction
# reads some long nets up to 15% slower than the rounds' own reading, as on
# the 125 MHz grade, so every pin over 85% of the limit is repaired.
set eco_near_slew      [expr {0.85 * $eco_max_slew}]

# Buffers at the far end of a net routed around the macro rows are not
# moved to the column gap. The rounds of this revision close without it.
set eco_gap_moves      0
