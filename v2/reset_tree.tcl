# ============================================================================
# reset_tree.tcl : planned buffer tree of the core reset
# ============================================================================

source v2/core_reset.tcl

# Loads in pF at which each cell's output slew reaches 0.5 ns at
# ss_100C_1v60 with a 0.4 ns input, read from the kit's tables. Half of the
# 1.0 ns limit is left for routing, so that no later repair needs the tree.
# A cluster is sized for a buf_12, which leaves the buf_16 for nets that the
# estimate finds slower. The kit's Liberty sets no fanout limit, so a buffer
# drives at most 32 pins. The wire takes the estimate's signal layer (met1).
set tree_slew          0.5
set tree_buffers       {sky130_fd_sc_hd__buf_8 0.201 sky130_fd_sc_hd__buf_12 0.285 sky130_fd_sc_hd__buf_16 0.321}
set tree_drivers       {sky130_fd_sc_hd__inv_8 0.211 sky130_fd_sc_hd__inv_12 0.291 sky130_fd_sc_hd__inv_16 0.356
                        sky130_fd_sc_hd__clkinv_16 0.462}
set tree_cluster_load  0.285
set tree_cluster_sinks 32
set tree_wire_cap      1.72e-4

# Every pin of a tree net lies within this rectilinear length (um) of its
# driver. On routed wires the layout's repair found tree nets that reached
# 330 to 341 um behind a buf_16 open to a flip by switching neighbours, and
# a tree held to 300 um gave it none at any stage. A node too far from every
# other takes a repeater towards the driver. The tree takes 19 levels on
# this die, and one that passes 24 stops the stage rather than leave the
# driver a long net.
set tree_reach         300
set tree_max_levels    24

# A buf_8 net was found open at 329 um. A trial that gave a buf_16 to every
# net reaching over 150 um was clear at every stage, and one at 250 um was
# not, so 150 um is the limit whatever the load. Every tree net is also
# routed at twice the spacing, which cleared a global-route trial that the
# larger buffers alone left with two open nets.
set tree_strong_reach  150
set tree_strong_buffer sky130_fd_sc_hd__buf_16
set tree_rule          reset_tree_space
set tree_rule_spacing  *2

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Reset pins
# ----------------------------------------------------------------------------

# Every reset pin must still hang on one net, kept from the placer's repair.
set reset_net [core_reset_net]
set total_pins [reset_pin_count $reset_net]
if {![$reset_net isDoNotTouch]} {
    error "reset tree: [$reset_net getName] was not kept from placement's repair"
}

proc pin_capacitance {master pin} {
    global pin_cap_cache
    if {![info exists pin_cap_cache($master/$pin)]} {
        set pin_cap_cache($master/$pin) [get_property [lindex [get_lib_pins */$master/$pin] 0] capacitance]
    }
    return $pin_cap_cache($master/$pin)
}

# A node is {x y capacitance input}, at the centre of its cell.
proc node_of {iterm} {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
                 [pin_capacitance [[$inst getMaster] getName] [[$iterm getMTerm] getName]] $iterm]
}

set driver ""
set sinks {}
set others {}
foreach iterm [$reset_net getITerms] {
    if {[$iterm isOutputSignal]} {
        set driver $iterm
    } elseif {[is_reset_pin $iterm]} {
        lappend sinks [node_of $iterm]
    } else {
        lappend others [node_of $iterm]
    }
}
if {$driver eq ""} {
    error "reset tree: [$reset_net getName] has no driver"
}
unset_dont_touch [get_nets [$reset_net getName]]

# The driver, an inverter, is the tree's top level. The placer sizes it
# for the whole net, so it is sized again below.
set driver_inst [$driver getInst]
if {![regexp {__(inv|clkinv)_\d+$} [[$driver_inst getMaster] getName]]} {
    error "reset tree: [$driver_inst getName] is a [[$driver_inst getMaster] getName], not an inverter"
}
set box [$driver_inst getBBox]
set driver_node [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] 0.0 $driver]

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------

# Wire of a net over its nodes, as a rectilinear spanning tree.
proc spanning_length {nodes} {
    set count [llength $nodes]
    if {$count < 2} {
        return 0
    }
    set reached [lrepeat $count 0]
    set distance [lrepeat $count inf]
    lset distance 0 0
    set total 0
    for {set step 0} {$step < $count} {incr step} {
        set best -1
        for {set i 0} {$i < $count} {incr i} {
            if {![lindex $reached $i] && ($best < 0 || [lindex $distance $i] < [lindex $distance $best])} {
                set best $i
            }
        }
        lset reached $best 1
        set total [expr {$total + [lindex $distance $best]}]
        lassign [lindex $nodes $best] bx by
        for {set i 0} {$i < $count} {incr i} {
            if {[lindex $reached $i]} {
                continue
            }
            lassign [lindex $nodes $i] x y
            set length [expr {abs($x - $bx) + abs($y - $by)}]
            if {$length < [lindex $distance $i]} {
                lset distance $i $length
            }
        }
    }
    return [microns $total]
}

proc net_load {nodes} {
    set load [expr {$::tree_wire_cap * [spanning_length $nodes]}]
    foreach node $nodes {
        set load [expr {$load + [lindex $node 2]}]
    }
    return $load
}

# The buffer of a cluster goes to the point of a row nearest its centroid.
set row_boxes {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc centre_of {nodes} {
    set sum_x 0.0
    set sum_y 0.0
    foreach node $nodes {
        lassign $node x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set cx [expr {round($sum_x / [llength $nodes])}]
    set cy [expr {round($sum_y / [llength $nodes])}]
    set best ""
    foreach box $::row_boxes {
        lassign $box x0 y0 x1 y1
        set x [expr {min(max($cx, $x0), $x1)}]
        set y [expr {min(max($cy, $y0), $y1)}]
        set length [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best eq "" || $length < $best_length} {
            set best [list $x $y]
            set best_length $length
        }
    }
    return $best
}

# Longest rectilinear length from a point to the nodes, in microns.
proc reach_of {x y nodes} {
    set reach 0
    foreach node $nodes {
        lassign $node node_x node_y
        set reach [expr {max($reach, abs($node_x - $x) + abs($node_y - $y))}]
    }
    return [microns $reach]
}

# Place of a repeater for one node, on the way to a target and no further
# from the node than the reach. A place that snaps off the way to a row
# beyond the reach is tried again at half the step.
proc toward {node target_x target_y} {
    lassign $node x y
    set length [expr {abs($target_x - $x) + abs($target_y - $y)}]
    if {$length == 0} {
        return [centre_of [list $node]]
    }
    set step [expr {min(1.0, [dbu $::tree_reach] / double($length))}]
    for {set try 0} {$try < 6} {incr try} {
        set point [list [expr {round($x + $step * ($target_x - $x))}] [expr {round($y + $step * ($target_y - $y))}]]
        set place [centre_of [list $point]]
        if {[reach_of {*}$place [list $node]] <= $::tree_reach} {
            break
        }
        set step [expr {$step / 2}]
    }
    return $place
}

# Halves at the median of the wider side until each part fits one buffer.
proc split_nodes {nodes} {
    if {[llength $nodes] <= $::tree_cluster_sinks && [net_load $nodes] <= $::tree_cluster_load
        && [reach_of {*}[centre_of $nodes] $nodes] <= $::tree_reach} {
        return [list $nodes]
    }
    if {[llength $nodes] == 1} {
        return [list $nodes]
    }
    set xs {}
    set ys {}
    foreach node $nodes {
        lappend xs [lindex $node 0]
        lappend ys [lindex $node 1]
    }
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $nodes]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_nodes [lrange $sorted 0 $half-1]] [split_nodes [lrange $sorted $half end]]]
}

proc buffer_for {load} {
    foreach {master limit} $::tree_buffers {
        if {$load <= $limit} {
            return $master
        }
    }
    return $master
}

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

# Each level's buffers are the sinks of the next, up to one buffer within
# the reach of the driver, which feeds it with the enable logic that shares
# its net. A node that shares no cluster in a level is passed up as it is.
set tree_cells {}
set tree_nets  {}
set level 0
set nodes $sinks
lassign $driver_node driver_x driver_y
while {[llength $nodes] > 1 || [reach_of $driver_x $driver_y $nodes] > $tree_reach} {
    set clusters [split_nodes $nodes]
    incr level
    if {$level > $tree_max_levels} {
        error "reset tree: [llength $nodes] nodes left after $tree_max_levels levels"
    }

    # Buffer places
    set places {}
    set repeaters [expr {[llength $clusters] == [llength $nodes]}]
    foreach cluster $clusters {
        if {$repeaters} {
            lappend places [toward [lindex $cluster 0] $driver_x $driver_y]
        } elseif {[llength $cluster] == 1} {
            lappend places {}
        } else {
            lappend places [centre_of $cluster]
        }
    }

    # One buffer and net a cluster
    set next {}
    set index 0
    foreach cluster $clusters place $places {
        if {$place eq ""} {
            lappend next [lindex $cluster 0]
            continue
        }
        set name resettree_${level}_$index
        set master [buffer_for [net_load [concat [list [list {*}$place 0.0]] $cluster]]]
        if {[reach_of {*}$place $cluster] > $tree_strong_reach} {
            set master $tree_strong_buffer
        }
        set master [$db findMaster $master]
        set buffer [odb::dbInst_create $block $master $name]
        lassign $place x y
        $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${name}_net]
        [$buffer findITerm X] connect $net
        foreach node $cluster {
            set input [lindex $node 3]
            if {[$input getNet] ne "NULL"} {
                $input disconnect
            }
            $input connect $net
        }
        lappend tree_cells $name
        lappend tree_nets ${name}_net
        lappend next [list $x $y [pin_capacitance [$master getName] A] [$buffer findITerm A]]
        incr index
    }
    if {$repeaters} {
        puts [format "reset tree: level %d, %d repeaters towards the driver" $level $index]
    } else {
        puts [format "reset tree: level %d, %d nodes in %d clusters" $level [llength $nodes] [llength $clusters]]
    }
    set nodes $next
}
if {$level == 0} {
    error "reset tree: the driver takes every reset pin"
}
foreach node $nodes {
    [lindex $node 3] connect $reset_net
}
connect_supplies

# Driver
set root_load [net_load [concat [list $driver_node] $nodes $others]]
foreach {root_master limit} $tree_drivers {
    if {$root_load <= $limit} {
        break
    }
}
$driver_inst swapMaster [$db findMaster $root_master]
lappend tree_nets [$reset_net getName]
puts [format "reset tree: driver %s made %s for %.3f pF" [$driver_inst getName] $root_master $root_load]

# ----------------------------------------------------------------------------
# Legal placement and slew
# ----------------------------------------------------------------------------

detailed_placement
check_placement -verbose

# Buffers over the aim on the estimate
estimate_parasitics -placement
set larger {sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_16}
for {set pass 0} {$pass < 2} {incr pass} {
    set resized 0
    foreach name $tree_cells {
        set slew 0.0
        foreach pin [get_pins -of_objects [get_nets ${name}_net]] {
            set slew [expr {max($slew, [get_property $pin slew_max])}]
        }
        set master [[[$block findInst $name] getMaster] getName]
        if {$slew > $tree_slew && [dict exists $larger $master]} {
            [$block findInst $name] swapMaster [$db findMaster [dict get $larger $master]]
            incr resized
        }
    }
    if {$resized == 0} {
        break
    }
    puts "reset tree: $resized buffers made larger"
    detailed_placement
    estimate_parasitics -placement
}

# Tree figures
set worst_slew 0.0
set area 0.0
foreach name $tree_nets {
    foreach pin [get_pins -of_objects [get_nets $name]] {
        set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
    }
}
foreach name $tree_cells {
    set master [[$block findInst $name] getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts [format "reset tree: %d buffers in %d levels, %.1f um2, %d reset pins, worst slew %.3f ns" \
    [llength $tree_cells] $level $area $total_pins $worst_slew]

# ----------------------------------------------------------------------------
# Routing rule
# ----------------------------------------------------------------------------

create_ndr -name $tree_rule -spacing $tree_rule_spacing
foreach name $tree_nets {
    assign_ndr -ndr $tree_rule -net $name
}

# ----------------------------------------------------------------------------
# Nets kept
# ----------------------------------------------------------------------------

# Later repairs would resize, remove or rebuild buffers placed here, so the
# tree is kept as built while its slew stays within the aim, which leaves
# the 1.0 ns limit met after routing. The closing rounds still repair any
# of its nets that routing takes over their threshold.
if {$worst_slew <= $tree_slew} {
    set_dont_touch [get_nets $tree_nets]
    set_dont_touch [get_cells $tree_cells]
} else {
    puts [format "reset tree: WARNING slew %.3f ns over the %.1f ns aim, the tree is left to repair" \
        $worst_slew $tree_slew]
}
