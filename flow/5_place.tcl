# ============================================================================
# 5_place.tcl : electrical repair, legal placement and setup repair
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 4_global_place

# ----------------------------------------------------------------------------
# Ties and ports
# ----------------------------------------------------------------------------

repair_tie_fanout -separation 5 [get_lib_pins */${tie_cell}/LO]
repair_tie_fanout -separation 5 [get_lib_pins */${tie_cell}/HI]

# The test inputs are held by case analysis in functional mode, so they
# would be left with one port driving every scan flop and clock gate. They
# are freed here for the port buffers and the fanout tree, and held again
# before timing repair.
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design

set_case_analysis 0 [get_ports {scan_en test_mode}]

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

# conb_1 beside some cells breaks the npc.2 rule.
set_placement_padding -masters $tie_cell -left 1 -right 1

detailed_placement
improve_placement
optimize_mirroring

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin {*}$place_setup_options

detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

run_hook POST_DETAIL_PLACE_TCL

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
save_stage 5_place
