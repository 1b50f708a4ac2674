# ============================================================================
# groups.tcl : spare cell groups placed in free sites, with their ties
# ============================================================================

# Sourced at the top level by a script that has loaded the design and set
# db, block and plan_file. It places every group in the sites that no cell
# and no placement blockage takes, moving no placed cell, and writes the
# plan of groups and cells to plan_file.

# ----------------------------------------------------------------------------
# Group contents
# ----------------------------------------------------------------------------

# Two register bits with their set and clear logic, a read-mux term, an
# address decode, and hold or transition repair of the new nets. Every
# input is tied to the group's tie cell.
set group_cells {
    dff0  sky130_fd_sc_hd__sdfrtp_1
    dff1  sky130_fd_sc_hd__sdfrtp_1
    nand0 sky130_fd_sc_hd__nand2_1
    nand1 sky130_fd_sc_hd__nand2_1
    nor0  sky130_fd_sc_hd__nor2_1
    nor1  sky130_fd_sc_hd__nor2_1
    aoi0  sky130_fd_sc_hd__a21oi_1
    oai0  sky130_fd_sc_hd__o21ai_1
    mux0  sky130_fd_sc_hd__mux2_1
    inv0  sky130_fd_sc_hd__inv_1
    inv1  sky130_fd_sc_hd__inv_1
    buf0  sky130_fd_sc_hd__buf_8
    dly0  sky130_fd_sc_hd__dlygate4sd3_1
    tie   sky130_fd_sc_hd__conb_1
}

# Grid over the logic, and four more groups around each unit where control
# changes land.
set grid_pitch   [dbu 220.0]
set dense_units  {u_regs u_ctrl u_update}
set dense_offset [dbu 45.0]

# A group keeps its cells within this distance of its point.
set search_rows  24
set tie_padding  1

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------

set rows {}
foreach row [$block getRows] {
    lappend rows [list [lindex [$row getOrigin] 1] $row]
}
set rows [lsort -integer -index 0 $rows]
set row_height [[[lindex $rows 0 1] getSite] getHeight]
set site_width [[[lindex $rows 0 1] getSite] getWidth]

# Occupied site intervals of each row, from every placed cell and every
# placement blockage.
array set taken {}
proc take {x0 y0 x1 y1} {
    foreach entry $::rows {
        lassign $entry y row
        if {$y >= $y1 || $y + $::row_height <= $y0} {
            continue
        }
        lappend ::taken($y) [list $x0 $x1]
    }
}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Nearest legal origin for a cell of the given width to a point, with the
# given number of empty sites on each side.
proc nearest_site {px py width padding} {
    set best {}
    set best_cost {}
    set pad [expr {$padding * $::site_width}]
    foreach entry $::rows {
        lassign $entry y row
        if {abs($y - $py) > $::search_rows * $::row_height} {
            continue
        }
        set x_first [lindex [$row getOrigin] 0]
        set x_last  [expr {$x_first + [$row getSiteCount] * $::site_width}]
        set used [lsort -integer -index 0 [expr {[info exists ::taken($y)] ? $::taken($y) : {}}]]
        lappend used [list $x_last $x_last]
        set gap_start $x_first
        foreach interval $used {
            lassign $interval used_start used_end
            set low  [expr {$gap_start + $pad}]
            set high [expr {min($used_start, $x_last) - $pad - $width}]
            if {$high >= $low} {
                set x [expr {max($low, min($high, $px - $width / 2))}]
                set x [expr {$x_first + (($x - $x_first + $::site_width - 1) / $::site_width) * $::site_width}]
                if {$x > $high} {
                    set x [expr {$x - $::site_width}]
                }
                if {$x >= $low} {
                    set cost [expr {abs($x + $width / 2 - $px) + abs($y + $::row_height / 2 - $py)}]
                    if {$best_cost eq "" || $cost < $best_cost} {
                        set best_cost $cost
                        set best [list $x $y [$row getOrient]]
                    }
                }
            }
            set gap_start [expr {max($gap_start, $used_end)}]
        }
    }
    return $best
}

# ----------------------------------------------------------------------------
# Group points
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set box [$inst getBBox]
        set halo [dbu $macro_halo]
        lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                                  [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
proc in_macro {x y} {
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

set points {}
for {set y [expr {[$core yMin] + $grid_pitch / 2}]} {$y < [$core yMax]} {incr y $grid_pitch} {
    for {set x [expr {[$core xMin] + $grid_pitch / 2}]} {$x < [$core xMax]} {incr x $grid_pitch} {
        if {![in_macro $x $y]} {
            lappend points [list grid $x $y]
        }
    }
}
set grid_groups [llength $points]

# The centre of each unit is the mean place of its cells.
foreach unit $dense_units {
    set count 0
    set sum_x 0
    set sum_y 0
    foreach inst [$block getInsts] {
        if {[string match "$unit.*" [$inst getName]]} {
            lassign [$inst getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {$count == 0} {
        error "spares: no cell of $unit"
    }
    set cx [expr {$sum_x / $count}]
    set cy [expr {$sum_y / $count}]
    puts "spares: $unit has $count cells about ([microns $cx], [microns $cy]) um"
    foreach {dx dy} {-1 -1 1 -1 -1 1 1 1} {
        lappend points [list $unit [expr {$cx + $dx * $dense_offset}] [expr {$cy + $dy * $dense_offset}]]
    }
}
puts "spares: [llength $points] groups, $grid_groups on the grid of [microns $grid_pitch] um"

# ----------------------------------------------------------------------------
# Placement and ties
# ----------------------------------------------------------------------------

set plan [open $plan_file w]
puts $plan "# group\tregion\tpoint x (um)\tpoint y (um)\tcell\tmaster\tx (um)\ty (um)"

set group 0
set area 0.0
foreach point $points {
    lassign $point region px py
    set prefix [format "spare_g%02d" $group]
    set tie_net [odb::dbNet_create $block ${prefix}_lo]
    $tie_net setSigType SIGNAL

    foreach {role master_name} $group_cells {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no master $master_name"
        }
        set padding [expr {$master_name eq $tie_cell ? $tie_padding : 0}]
        set site [nearest_site $px $py [$master getWidth] $padding]
        if {$site eq ""} {
            error "spares: no free site for ${prefix}_$role near ([microns $px], [microns $py]) um"
        }
        lassign $site x y orient

        set inst [odb::dbInst_create $block $master ${prefix}_$role]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        take [expr {$x - $padding * $site_width}] $y \
             [expr {$x + [$master getWidth] + $padding * $site_width}] [expr {$y + 1}]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]

        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {$master_name eq $tie_cell} {
                if {[$mterm getName] eq "LO"} {
                    odb::dbITerm_connect [$inst findITerm LO] $tie_net
                }
            } elseif {[$mterm getIoType] eq "INPUT"} {
                odb::dbITerm_connect [$inst findITerm [$mterm getName]] $tie_net
            }
        }
        puts $plan [join [list $group $region [microns $px] [microns $py] ${prefix}_$role $master_name \
                              [microns $x] [microns $y]] \t]
    }
    incr group
}
close $plan
connect_supplies

set cells [expr {$group * [llength $group_cells] / 2}]
puts [format "spares: %d groups, %d cells, %.1f um2" $group $cells $area]

