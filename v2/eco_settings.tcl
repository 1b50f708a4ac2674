# ============================================================================
# eco_settings.tcl : settings of the closing ECO rounds of version 2
# ============================================================================

# Appended to the revision's copy of eco/common.tcl. As for the low-power
# revision, every pin over 85% of the limit is repaired.
set eco_near_slew      [expr {0.85 * $eco_max_slew}]
