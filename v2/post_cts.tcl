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
# Core reset
# ----------------------------------------------------------------------------

# Placement buffered the core reset as long chains. Once the tree had moved
# the gates and their neighbours, the far end reached the lanes' first_lag
# registers 0.05 ns after their recovery time, and setup repair takes back
# its changes on such paths. The reset's buffers are built again on the
# final placement, and setup is repaired after it.
proc is_buffer {inst} {
    return [regexp {__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

set block [ord::get_db_block]
set anchor [$block findInst {g_lane[0].u_lane.g_mac[0].first_lag$_DFF_PN0_}]
if {$anchor eq "NULL"} {
    error "post_cts: no first_lag register to find the core reset from"
}
set reset_net [[$anchor findITerm RESET_B] getNet]
while {[set driver [net_driver $reset_net]] ne "" && [is_buffer [$driver getInst]]} {
    set reset_net [[[$driver getInst] findITerm A] getNet]
}

set reset_buffers {}
set nets [list $reset_net]
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [is_buffer $inst]} {
            lappend reset_buffers [$inst getName]
            lappend nets [[$inst findITerm X] getNet]
        }
    }
}
puts "post_cts: core reset [$reset_net getName], [llength $reset_buffers] buffers built again"
remove_buffers $reset_buffers
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin

# ----------------------------------------------------------------------------
# Tied-off SRAM inputs
# ----------------------------------------------------------------------------

# The SRAMs' port 1 inputs are tied off, and repair sees constants on their
# nets and leaves them alone. Sign-off holds those pins to 1.0 ns, and a
# buf_2 driving 1,035 um of such a net gave 1.657 ns at ss_100C_1v60.
# Every buffer that drives one of them is made a buf_16.
set strong_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16]
set resized 0
foreach macro [macro_instances] {
    foreach iterm [$macro getITerms] {
        if {![regexp {^(addr1|csb1|clk1)} [[$iterm getMTerm] getName]]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [set driver [net_driver $net]] eq ""} {
            continue
        }
        set inst [$driver getInst]
        if {[is_buffer $inst] && [[$inst getMaster] getName] ne [$strong_buffer getName]} {
            $inst swapMaster $strong_buffer
            incr resized
        }
    }
}
puts "post_cts: $resized buffers on tied-off SRAM inputs made [$strong_buffer getName]"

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
