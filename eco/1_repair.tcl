# ============================================================================
# 1_repair.tcl : hold, transition and clock slew repair of the routed base
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set base_db     [need_env ECO_BASE]
set stage_db    [need_env ECO_STAGE_DB]
set changes     [need_env ECO_CHANGES]
set misses_file [need_env ECO_MISSES]
set slow_spef   [need_env ECO_SPEF_SLOW]
set fast_spef   [need_env ECO_SPEF_FAST]
set sdc_func    [need_env ECO_SDC_FUNC]
set sdc_shift   [need_env ECO_SDC_SHIFT]

set_thread_count $threads

# ----------------------------------------------------------------------------
# Both modes at the slow and fast corners
# ----------------------------------------------------------------------------

# Repair sees all scenes at once, so that no fix in one mode opens a miss in
# the other. A third mode holds the slews of the nets that case analysis
# keeps constant: the shift constraints, whose long periods leave the paths
# it opens with positive setup slack, with the case analysis lifted. The
# figures that judge the ECO come from sessions with one corner each.
set slow_lib [corner_lib ss_100C_1v60]
set fast_lib [corner_lib ff_n40C_1v95]
read_liberty $slow_lib
read_liberty $fast_lib
read_liberty $sram_lib
read_db $base_db

read_spef -name slow $slow_spef
read_spef -name fast $fast_spef

set ::clock_tree_built 1
read_sdc -mode func  $sdc_func
read_sdc -mode shift $sdc_shift
read_sdc -mode slew  $sdc_shift
foreach mode {func shift} {
    define_scene ${mode}_slow -mode $mode -liberty [list $slow_lib $sram_lib] -spef slow
    define_scene ${mode}_fast -mode $mode -liberty [list $fast_lib $sram_lib] -spef fast
}
define_scene slew_slow -mode slew -liberty [list $slow_lib $sram_lib] -spef slow
set_mode slew
release_case_analysis
set_mode func
set timed_scenes {func_slow func_fast shift_slow shift_fast}

source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

proc timed_slack {side} {
    set worst 1e30
    foreach scene $::timed_scenes {
        set worst [expr {min($worst, [worst_slack $side -scene $scene])}]
    }
    return $worst
}

proc report_state {label} {
    set holds [llength [hold_misses $::eco_hold_margin $::timed_scenes]]
    set slews [slew_misses $::eco_near_slew]
    set over 0
    foreach miss $slews {
        if {[lindex $miss 1] > $::eco_max_slew} {
            incr over
        }
    }
    puts [format "eco: %-7s setup %+.3f ns, hold %+.3f ns, %d hold misses, %d pins over %.2f ns, %d over %.2f ns" \
        $label [timed_slack -max] [timed_slack -min] $holds $over $::eco_max_slew \
        [llength $slews] $::eco_near_slew]
}

report_state before

# ----------------------------------------------------------------------------
# Misses found by the survey
# ----------------------------------------------------------------------------

# Every mode and corner of the survey, the typical one too, adds its pins.
array set miss_pins {}
set input [open $misses_file]
while {[gets $input line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} {
        continue
    }
    lassign [split $line \t] mode corner class name value
    if {$class in {hold data_transition clock_transition}} {
        lappend miss_pins($class) $name
    }
}
close $input
foreach class {hold data_transition clock_transition} {
    if {![info exists miss_pins($class)]} {
        set miss_pins($class) {}
    }
    set miss_pins($class) [lsort -unique $miss_pins($class)]
    puts "eco: found [llength $miss_pins($class)] $class pins in the survey of the base, near misses too"
}

proc pin_net {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set port [get_ports -quiet $name]
        if {$port eq ""} {
            error "eco: $name is neither a pin nor a port of the base"
        }
        return [get_nets -quiet -of_objects $port]
    }
    return [get_nets -quiet -of_objects $pin]
}

proc net_driver_cells {net} {
    set cells {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
        lappend cells [get_cells -of_objects $pin]
    }
    return $cells
}

# ----------------------------------------------------------------------------
# Snapshot of the base
# ----------------------------------------------------------------------------

array set base_master {}
array set base_place  {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set base_master($name) [[$inst getMaster] getName]
    set base_place($name)  [concat [$inst getLocation] [$inst getOrient]]
}

proc changed_cells {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![info exists ::base_master($name)]
            || [[$inst getMaster] getName] ne $::base_master($name)} {
            lappend found $inst
        }
    }
    return $found
}

# Each cell is put down to the first fix that added or resized it.
array set fix_of {}
proc mark_fixes {class} {
    foreach inst [changed_cells] {
        set name [$inst getName]
        if {![info exists ::fix_of($name)]} {
            set ::fix_of($name) $class
        }
    }
}

# Fill goes back in after routing.
remove_fillers
global_route -start_incremental

# Every cell stands where it is unless this stage changes it.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

# Repair may touch only what a stage below unlocks.
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]

# ----------------------------------------------------------------------------
# Clock slew
# ----------------------------------------------------------------------------

# The tree keeps its topology, so each clock net over the limit has its
# driver resized in place to the next drive of the same kind. A larger cell
# that no longer fits is legalized alone.
set clock_resized 0
set clock_nets {}
foreach name $miss_pins(clock_transition) {
    lappend clock_nets [get_full_name [pin_net $name]]
}
foreach net_name [lsort -unique $clock_nets] {
    set drivers [net_driver_cells [get_nets $net_name]]
    if {[llength $drivers] == 0} {
        puts "eco: WARNING clock net $net_name is driven by a port, left as it is"
        continue
    }
    foreach cell $drivers {
        set master [get_property $cell ref_name]
        if {![regexp {^(sky130_fd_sc_hd__(?:clkbuf|clkinv|sdlclkp)_)(\d+)$} $master -> family drive]} {
            puts "eco: WARNING clock net $net_name is driven by $master, not a clock cell, left as it is"
            continue
        }
        set larger ""
        foreach size {2 4 8 16} {
            if {$size > $drive && [get_lib_cells -quiet */${family}$size] ne ""} {
                set larger ${family}$size
                break
            }
        }
        if {$larger eq ""} {
            puts "eco: WARNING clock cell [get_full_name $cell] is at the largest drive of $master"
            continue
        }
        unset_dont_touch $cell
        replace_cell $cell [lindex [get_lib_cells */$larger] 0]
        set_dont_touch $cell
        puts "eco: clock cell [get_full_name $cell] resized from $master to $larger"
        incr clock_resized
    }
}
mark_fixes clock_transition

# ----------------------------------------------------------------------------
# Data transitions
# ----------------------------------------------------------------------------

# Only the nets over the limit may be buffered, and only their drivers may
# be resized. Clock nets are never taken by this repair.
set data_nets {}
foreach name $miss_pins(data_transition) {
    lappend data_nets [get_full_name [pin_net $name]]
}
set data_nets [lsort -unique $data_nets]
if {[llength $data_nets] > 0} {
    foreach net_name $data_nets {
        set net [get_nets $net_name]
        unset_dont_touch $net
        foreach cell [net_driver_cells $net] {
            unset_dont_touch $cell
        }
    }
    repair_design -slew_margin $eco_slew_margin
    mark_fixes data_transition
    report_state slew
}

# ----------------------------------------------------------------------------
# Buffers fed across macro rows
# ----------------------------------------------------------------------------

# A net from one channel between the macro rows to another on the same side
# of the column gap is routed through the gap, a detour that the repair's
# estimates do not see. A buffer at the far end of such a net that still
# misses is moved along its row to the gap, so that its input and output
# wires share the detour.
set gap_left  1e30
set gap_right -1e30
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box dy] > 4 * [$box dx]} {
        set gap_left  [expr {min($gap_left, [$box xMin])}]
        set gap_right [expr {max($gap_right, [$box xMax])}]
    }
}
set units [$block getDbUnitsPerMicron]
set moved_buffers 0
if {$eco_gap_moves && $gap_right > $gap_left} {
    foreach miss [slew_misses $eco_max_slew] {
        set pin_name [lindex $miss 0]
        if {![regexp {^(.+)/A$} $pin_name -> inst_name]} {
            continue
        }
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"
            || ![regexp {^sky130_fd_sc_hd__(buf|clkbuf)_\d+$} [[$inst getMaster] getName]]} {
            continue
        }
        set drivers [net_driver_cells [pin_net $pin_name]]
        if {[llength $drivers] != 1} {
            continue
        }
        set driver [$block findInst [get_full_name [lindex $drivers 0]]]
        lassign [$inst getLocation] x y
        lassign [$driver getLocation] driver_x driver_y
        set east [expr {$x > $gap_right && $driver_x > $gap_right}]
        set west [expr {$x < $gap_left && $driver_x < $gap_left}]
        if {!($east || $west) || abs($y - $driver_y) < 200 * $units} {
            continue
        }
        set width [[$inst getMaster] getWidth]
        set new_x [expr {$east ? $gap_right + 2 * $units : $gap_left - $width - 2 * $units}]
        $inst setPlacementStatus PLACED
        $inst setLocation $new_x $y
        set fix_of($inst_name) data_transition
        puts "eco: buffer $inst_name moved from [format %.2f [expr {double($x) / $units}]] to\
              [format %.2f [expr {double($new_x) / $units}]] um, its driver lies across the macro rows"
        incr moved_buffers
    }
}
puts "eco: $moved_buffers buffers fed across the macro rows moved to the column gap"

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

# Hold buffers go only on the nets into the endpoints that miss.
if {[llength $miss_pins(hold)] > 0} {
    foreach name $miss_pins(hold) {
        set net [pin_net $name]
        unset_dont_touch $net
    }
    repair_timing -hold -hold_margin $eco_hold_margin -skip_cell_moves
    mark_fixes hold
    report_state hold
}

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------

# Setup slack must stay at or above zero. Should a fix take it below, only
# the cells this stage added or resized may be sized again.
if {[timed_slack -max] < $eco_setup_margin} {
    foreach inst [changed_cells] {
        set cell [get_cells [$inst getName]]
        unset_dont_touch $cell
        foreach pin [get_pins -quiet -of_objects $cell] {
            set net [get_nets -quiet -of_objects $pin]
            if {$net ne ""} {
                unset_dont_touch $net
            }
        }
    }
    repair_timing -setup -setup_margin $eco_setup_margin -sequence size -skip_cell_moves
    mark_fixes setup
    report_state setup
}

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# New and resized cells are legalized among the locked ones, then every
# cell is placed again as it was.
foreach inst [changed_cells] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement

# The padding keeps new cells off the tie cells. An antenna cell that the
# router placed beside one in an earlier round breaks no placement rule,
# and DRC judges the spacing, so the check reads the rows without padding.
set_placement_padding -masters $tie_cell -left 0 -right 0
check_placement -verbose

foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]

# ----------------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------------

set rows {}
array set count {added 0 resized 0 moved 0}
set touched {}
foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    set place  [concat [$inst getLocation] [$inst getOrient]]
    if {![info exists base_master($name)]} {
        set classes added
    } else {
        set classes {}
        if {$master ne $base_master($name)} {
            lappend classes resized
        }
        if {$place ne $base_place($name)} {
            lappend classes moved
        }
    }
    foreach class $classes {
        incr count($class)
        set old_master [expr {$class eq "added" ? "-" : $base_master($name)}]
        set old_place  [expr {$class eq "added" ? "-" : $base_place($name)}]
        set fix [expr {[info exists fix_of($name)] ? $fix_of($name) : "legalization"}]
        lappend rows [join [list $class $name $old_master $master $old_place $place $fix] \t]
    }
    if {[llength $classes] > 0} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend touched $net
            }
        }
    }
}
puts "eco: $count(added) cells added, $count(resized) resized, $count(moved) moved, $clock_resized of them clock cells"

# ----------------------------------------------------------------------------
# Global route of the touched nets
# ----------------------------------------------------------------------------

# Each net whose pins changed or moved loses its wires, so that the router
# lays it anew from its new guides. Repair has already cleared some.
set touched [lsort -unique $touched]
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
puts "eco: [llength $touched] nets touched by the changes are routed again"

report_state after
write_db $stage_db

# The table is written after the database, so that make finds it newer.
set table [open $changes w]
puts $table "# class\tinstance\tbase master\tmaster\tbase place\tplace\tfix"
puts $table [join $rows \n]
close $table
