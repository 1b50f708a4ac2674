# ============================================================================
# eco_settings.tcl : settings of the grade's closing ECO rounds
# ============================================================================

# Appended to the grade's copy of eco/common.tcl. Sign-off's extraction read
# a 0.31 pF net of the first closure 15% slower than the rounds' own reading
# (1.076 ns against 0.939 ns), which the base's 95% threshold left alone. The
# grade's rounds repair every pin over 85% of the limit.
set eco_near_slew      [expr {0.85 * $eco_max_slew}]

# Buffers at the far end of a net routed around the macro rows are not
# moved to the column gap. The rounds of this revision close without it.
set eco_gap_moves      0
