# ============================================================================
# eco_settings.tcl : settings of the low-power revision's closing ECO rounds
# ============================================================================

# Appended to the revision's copy of eco/common.tcl. Sign-off's extraction
# reads long nets between the macro rows up to 30% slower than the rounds'
# own reading, as on version 2 (Hearst-PAC Design Plan, section 11.1), so
# every pin over 0.68 of the limit is repaired.
set eco_near_slew      [expr {0.68 * $eco_max_slew}]

# Buffers at the far end of a net routed around the macro rows are not
# moved to the column gap. The rounds of this revision close without it.
set eco_gap_moves      0
