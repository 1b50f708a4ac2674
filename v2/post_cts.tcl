# ============================================================================
# post_cts.tcl : test-pin repair and spare cells after the tree
# ============================================================================

# The nets of the gates that drive their flops directly were kept for the
# tree alone.
if {[info exists ::direct_nets] && [llength $::direct_nets]} {
    unset_dont_touch [get_nets $::direct_nets]
}

# The functional constraints hold scan_en and test_mode at 0, and repair
# passes over nets held constant, so the clock gates' test pins were left on
# long wires for the closing rounds to repair. Transitions are repaired here
# with the case analysis lifted, as placement does, and then held again.
unset_case_analysis [get_ports {scan_en test_mode}]
set_max_transition 0.9 [current_design]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# ----------------------------------------------------------------------------
# Hold and legal placement
# ----------------------------------------------------------------------------

repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# The groups go into free sites without moving a placed cell, so the
# routing stage takes them with the rest.
set db        [ord::get_db]
set block     [ord::get_db_block]
set plan_file $::results/reports/spares.tsv
file mkdir [file dirname $plan_file]
source eco/spares/groups.tcl

# The groups see the cells' outlines, not the padding that keeps a cell
# clear of each tie cell, so the spares alone are legalized.
set locked {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# The closing rounds leave the spares as they are.
set_dont_touch [get_cells spare_*]
