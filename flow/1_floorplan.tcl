# ============================================================================
# 1_floorplan.tcl : outline, macros, rows, taps and pins
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set_thread_count $threads

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_libraries
read_verilog $netlist
link_design $design
read_timing

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}

set macros [macro_instances]
if {[llength $macros] != 10} {
    error "floorplan: expected 10 instances of $sram, found [llength $macros]"
}
set sram_master  [[lindex $macros 0] getMaster]
set macro_width  [microns [$sram_master getWidth]]
set macro_height [microns [$sram_master getHeight]]

# The core is 3:2 upright, and its area less each macro with its halo holds
# the routed cells at the target utilization.
set site {}
foreach lib [[ord::get_db] getLibs] {
    if {$site eq "NULL" || $site eq ""} {
        set site [$lib findSite $site_name]
    }
}
set site_width  [microns [$site getWidth]]
set row_height  [microns [$site getHeight]]

set halo_area   [expr {($macro_width + 2 * $macro_halo) * ($macro_height + 2 * $macro_halo)}]
set free_area   [expr {$cell_area * $routed_growth / $target_utilization}]

# The east column is flush with the core edge, so the halo of its five
# macros beyond that edge takes no core area.
set halo_outside [expr {5 * $macro_halo * ($macro_height + 2 * $macro_halo)}]
set core_width  [expr {sqrt(($free_area + 10 * $halo_area - $halo_outside) / $aspect_ratio)}]
set core_width  [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($aspect_ratio * $core_width / $row_height) * $row_height}]

lassign $core_margin margin_x margin_y
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1  [expr {$core_x1 + $margin_x}]
set die_y1  [expr {$core_y1 + $margin_y}]

puts [format "floorplan: netlist cells %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
    $cell_area $core_width $core_height $die_x1 $die_y1]

initialize_floorplan \
    -die_area  [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
    -site      $site_name

make_tracks
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Two columns against the east core edge. The west column starts one gap and
# one macro further west, on the site grid.
set column_gap   [expr {round($column_gap / $site_width) * $site_width}]
set east_x       [expr {$core_x1 - $macro_width}]
set west_x       [expr {$east_x - $column_gap - $macro_width}]
set strip_width  [expr {$west_x - $core_x0}]
if {$strip_width < 250.0} {
    error "floorplan: west strip of $strip_width um is too narrow for the netlist"
}

# Rows from north to south. Channels A, B and C take what the macros, the
# north margin and the two gaps leave.
set channel [expr {($core_height - $top_margin - 5 * $macro_height - 2 * $row_gap) / 3.0}]
if {$channel < 120.0} {
    error "floorplan: channels of $channel um leave no room for the lanes"
}

set macro_rows {
    {R0 u_wbank0 u_wbank1}
    {MX u_wbank2 u_wbank3}
    {R0 u_tbank0 u_tbank1}
    {MX u_wbank4 u_wbank5}
    {R0 u_wbank6 u_wbank7}
}
set below_row {channel gap channel gap channel}

# Each top edge lies 0.8 um above a multiple of the 6.9 um global routing
# cell. Pins on edges that sat 2.5 or 3.6 um off that line overflowed.
proc snap_top {y} {
    set steps [expr {round(($y - $::gcell_offset) / $::gcell_pitch)}]
    return [expr {$steps * $::gcell_pitch + $::gcell_offset}]
}

# The met4 straps of a channel end on the met5 strap nearest the macro, so a
# pin edge just below a met5 strap has strap ends beside its pins. At 0.4 um
# the router shorted pin wires to VDD there, so each pin edge keeps 3 um
# clear of every met5 strap and steps one routing cell into its channel.
proc strap_clearance {y} {
    set step [expr {$::strap5_pitch / 2.0}]
    set first [expr {$::core_y0 + $::strap5_offset}]
    set offset [expr {fmod($y - $first, $step)}]
    if {$offset < 0} {
        set offset [expr {$offset + $step}]
    }
    return [expr {min($offset, $step - $offset) - $::strap5_width / 2.0}]
}

set top [expr {$core_y1 - $top_margin}]
set row_tops {}
set index 0
foreach row $macro_rows {
    set snapped [snap_top $top]
    if {$index == 0 && $snapped > $top} {
        set snapped [expr {$snapped - $gcell_pitch}]
    }
    set pins_north [expr {[lindex $row 0] eq "MX"}]
    set pin_edge [expr {$pins_north ? $snapped : $snapped - $macro_height}]
    if {[strap_clearance $pin_edge] < 3.0} {
        set snapped [expr {$snapped + ($pins_north ? $gcell_pitch : -$gcell_pitch)}]
        set pin_edge [expr {$pins_north ? $snapped : $snapped - $macro_height}]
        if {[strap_clearance $pin_edge] < 3.0} {
            # With pin_edge_steps above 1, the row also tries one routing
            # cell away from its channel, into its gap or margin, and then
            # further cells either way, nearest first, up to that many.
            set into  [expr {$pins_north ? $gcell_pitch : -$gcell_pitch}]
            set first [expr {$snapped - $into}]
            set found 0
            for {set steps 1} {$steps <= $pin_edge_steps && !$found} {incr steps} {
                foreach side {-1 1} {
                    if {$steps == 1 && $side == 1} {
                        continue
                    }
                    set snapped  [expr {$first + $side * $steps * $into}]
                    set pin_edge [expr {$pins_north ? $snapped : $snapped - $macro_height}]
                    if {[strap_clearance $pin_edge] >= 3.0} {
                        set found 1
                        puts [format "floorplan: row %d pin edge at %.2f um, %d routing cells %s its channel" \
                            $index $pin_edge $steps [expr {$side > 0 ? "into" : "away from"}]]
                        break
                    }
                }
            }
            if {!$found} {
                error "floorplan: the pin edge at $pin_edge um lies under a met5 strap"
            }
        }
    }
    lappend row_tops $snapped
    set below [lindex $below_row $index]
    set top [expr {$top - $macro_height - ($below eq "channel" ? $channel : $row_gap)}]
    incr index
}

# Margins, gaps and channels as stepped
set above $core_y1
set kind "north margin"
foreach row_top $row_tops below $below_row {
    puts [format "floorplan: %-12s %7.2f um" $kind [expr {$above - $row_top}]]
    set above [expr {$row_top - $macro_height}]
    set kind [expr {$below eq "gap" ? "row gap" : "channel"}]
}
puts [format "floorplan: %-12s %7.2f um" $kind [expr {$above - $core_y0}]]

foreach row $macro_rows row_top $row_tops {
    lassign $row orient west_bank east_bank
    set y [expr {$row_top - $macro_height}]
    foreach bank [list $west_bank $east_bank] x [list $west_x $east_x] {
        set found {}
        foreach inst $macros {
            if {[regexp "(^|\\W)${bank}(\\W|$)" [$inst getName]]} {
                lappend found $inst
            }
        }
        if {[llength $found] != 1} {
            error "floorplan: [llength $found] macros match $bank"
        }
        set inst [lindex $found 0]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
        $inst setPlacementStatus FIRM
        puts [format "floorplan: %-24s %s at (%.2f, %.2f)" [$inst getName] $orient $x $y]
    }
}

# ----------------------------------------------------------------------------
# Rows and keep-outs
# ----------------------------------------------------------------------------

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# The north margin and the two 20 um gaps carry only the routes to the
# tied-off port 1 pins, so rows and cells are kept out of them.
set columns_x0 [expr {$west_x - $macro_halo}]
set keep_outs  [list [list $columns_x0 [lindex $row_tops 0] $core_x1 $core_y1]]
foreach upper {1 3} {
    set lower [expr {$upper + 1}]
    set gap_top    [expr {[lindex $row_tops $upper] - $macro_height}]
    set gap_bottom [lindex $row_tops $lower]
    lappend keep_outs [list $columns_x0 $gap_bottom $core_x1 $gap_top]
}

# The column gap beside each macro row is kept for routing alone. Cells
# placed there took the only north-south tracks east of the strip, and the
# global route overflowed at the gap's mouth on channel B.
set gap_x0 [expr {$west_x + $macro_width}]
foreach row_top $row_tops {
    lappend keep_outs [list $gap_x0 [expr {$row_top - $macro_height}] $east_x $row_top]
}

foreach box $keep_outs {
    lassign $box x0 y0 x1 y1
    create_blockage -region [list $x0 $y0 $x1 $y1]
    foreach row [$block getRows] {
        set bounds [$row getBBox]
        set row_y0 [microns [$bounds yMin]]
        set row_y1 [microns [$bounds yMax]]
        set row_x0 [microns [$bounds xMin]]
        set row_x1 [microns [$bounds xMax]]
        if {$row_y1 <= $y0 || $row_y0 >= $y1 || $row_x1 <= $x0 || $row_x0 >= $x1} {
            continue
        }
        set name   [$row getName]
        set site   [$row getSite]
        set orient [$row getOrient]
        set step   [microns [$row getSpacing]]
        odb::dbRow_destroy $row
        set pieces {}
        if {$row_x0 < $x0} {
            lappend pieces [list $row_x0 [expr {int(floor(($x0 - $row_x0) / $step + 1e-6))}]]
        }
        if {$row_x1 > $x1} {
            set start [expr {$row_x0 + ceil(($x1 - $row_x0) / $step - 1e-6) * $step}]
            lappend pieces [list $start [expr {int(round(($row_x1 - $start) / $step))}]]
        }
        set part 0
        foreach piece $pieces {
            lassign $piece start count
            if {$count > 0} {
                odb::dbRow_create $block ${name}_$part $site [dbu $start] [dbu $row_y0] \
                    $orient HORIZONTAL $count [dbu $step]
                incr part
            }
        }
    }
}

tapcell \
    -distance        $tap_distance \
    -tapcell_master  $tap_cell \
    -halo_width_x    $macro_halo \
    -halo_width_y    $macro_halo

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_full_name $port]
    }
    return $names
}

# West edge: the clock at the middle, the stream above it and the corrections
# below it, towards channel B and the update stage.
set middle [expr {$die_y1 / 2.0}]
place_pin -pin_name clk -layer $pin_layer_hor -location [list 0 $middle] -force_to_die_boundary

set_io_pin_constraint -pin_names [port_names rst_n] \
    -region left:[expr {$middle - 40}]-[expr {$middle - 10}]
set_io_pin_constraint -pin_names [port_names {s_axis_*}] \
    -region left:[expr {$middle + 20}]-[expr {$middle + 620}]
set_io_pin_constraint -pin_names [port_names {corr_*}] \
    -region left:[expr {$middle - 460}]-[expr {$middle - 60}]

# North and south edges over the west strip: the register port and frame
# start at its north end, test and scan at its south end.
set strip_pins "[expr {$core_x0 + 10}]-[expr {$west_x - 20}]"
set_io_pin_constraint -pin_names [port_names {reg_* frame_start}] -region top:$strip_pins
set_io_pin_constraint -pin_names [port_names {test_mode scan_*}] -region bottom:$strip_pins

place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver -corner_avoidance 20

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

run_hook POST_FLOORPLAN_TCL

report_design_area
save_stage 1_floorplan
