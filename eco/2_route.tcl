# ============================================================================
# 2_route.tcl : detailed route and antenna repair of the touched nets
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set stage_in   [need_env ECO_STAGE_IN]
set stage_db   [need_env ECO_STAGE_DB]
set reports    [need_env ECO_REPORTS]

set_thread_count $threads
read_libraries
read_db $stage_in
read_timing
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

proc unrouted_nets {} {
    set found 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getITermCount] + [$net getBTermCount] > 1
            && [$net getWire] eq "NULL"} {
            incr found
        }
    }
    return $found
}
puts "eco: [unrouted_nets] signal nets without wires"

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# The router's antenna repair may add cells, which take free sites only.
set cells_before [llength [$block getInsts]]
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

# The router takes the base's settings. Wired nets keep their wires, and
# the nets that lost theirs follow their new guides.
file mkdir $reports
lassign [split $signal_layers -] bottom_layer top_layer
set route_args [list \
    -output_drc           $reports/route_drc.rpt \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer \
    -droute_end_iter      64 \
    -verbose              1]

detailed_route {*}$route_args

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# Rerouted long nets can break the antenna rule again, so each round places
# diodes as the base does and routes the touched nets once more.
set diode_cell sky130_fd_sc_hd__diode_2
set faults [check_antennas -report_file $reports/antenna.rpt]
for {set round 1} {$faults > 0 && $round <= 3} {incr round} {
    puts "eco: antenna round $round on $faults faults"
    repair_antennas $diode_cell -ratio_margin 30
    detailed_route {*}$route_args
    set faults [check_antennas -report_file $reports/antenna.rpt]
}

foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set added [expr {[llength [$block getInsts]] - $cells_before}]

set report [open $reports/route_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $report]]
close $report
puts "eco: $markers router violations and $faults antenna faults left, [unrouted_nets] nets without wires"
puts "eco: the router's antenna repair added $added cells"

write_db $stage_db
