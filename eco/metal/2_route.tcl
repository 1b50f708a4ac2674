# ============================================================================
# 2_route.tcl : detailed route of the changed nets and hand-off files
# ============================================================================

source [file join [file dirname [info script]] .. common.tcl]

set stage_in   [need_env METAL_STAGE_IN]
set stage_db   [need_env METAL_STAGE_DB]
set reports    [need_env METAL_REPORTS]
set final_def  [need_env METAL_DEF]
set final_v    [need_env METAL_NETLIST]
set final_pg_v [need_env METAL_NETLIST_PG]

set_thread_count $threads
read_libraries
read_db $stage_in
read_timing
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# Every cell, fill included, stays where it is. Nets with wires keep them.
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}

file mkdir $reports
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
    -output_drc           $reports/route_drc.rpt \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer \
    -droute_end_iter      64 \
    -verbose              1

foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# A diode would be a new cell, so an antenna fault fails the change.
set faults [check_antennas -report_file $reports/antenna.rpt]
set report [open $reports/route_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $report]]
close $report
set open_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getITermCount] + [$net getBTermCount] > 1
        && [$net getWire] eq "NULL"} {
        incr open_nets
    }
}
puts "metal: $markers router violations, $faults antenna faults, $open_nets nets without wires"
if {$markers > 0 || $faults > 0 || $open_nets > 0} {
    error "metal: the change does not route clean"
}

# ----------------------------------------------------------------------------
# Hand-off files
# ----------------------------------------------------------------------------

set fill_cells {
    sky130_fd_sc_hd__fill_8
    sky130_fd_sc_hd__fill_4
    sky130_fd_sc_hd__fill_2
    sky130_fd_sc_hd__fill_1
}
write_db  $stage_db
write_def $final_def
write_verilog -remove_cells $fill_cells $final_v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $final_pg_v
