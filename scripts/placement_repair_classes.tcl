# ============================================================================
# placement_repair_classes.tcl : placement repair cells by limit and net
# ============================================================================

foreach name {CLASSES_DB CLASSES_BEFORE CLASSES_LIBS CLASSES_SDC CLASSES_RC CLASSES_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "placement_repair_classes: $name is not set"
    }
}
foreach name {CLASSES_DB CLASSES_BEFORE CLASSES_SDC CLASSES_RC} {
    if {![file isfile $::env($name)]} {
        error "placement_repair_classes: $name $::env($name) is missing"
    }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set_thread_count 2
foreach lib $::env(CLASSES_LIBS) {
    if {![file isfile $lib]} {
        error "placement_repair_classes: library $lib is missing"
    }
    read_liberty $lib
}
read_db $::env(CLASSES_DB)
read_sdc $::env(CLASSES_SDC)
source $::env(CLASSES_RC)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Cells of the stage before placement
# ----------------------------------------------------------------------------

# Components and the net of every cell pin, as the stage before placement
# left them. Each load in a repair tree goes back to its net there.
set before_cells [dict create]
set before_pins  [dict create]
set before_drivers [dict create]
set def [open $::env(CLASSES_BEFORE)]
set section ""
set declared [dict create]
set statement ""
set number 0
while {[gets $def line] >= 0} {
    incr number
    set line [string trim $line]
    if {$section eq ""} {
        if {[regexp {^(COMPONENTS|NETS)\s+(\d+)\s*;$} $line -> section count]} {
            dict set declared $section $count
            set read 0
        }
        continue
    }
    if {$line eq "END $section"} {
        if {$statement ne ""} {
            error "placement_repair_classes: $::env(CLASSES_BEFORE):$number: $section ends inside a statement"
        }
        if {$read != [dict get $declared $section]} {
            error "placement_repair_classes: $::env(CLASSES_BEFORE) declares [dict get $declared $section] $section, $read read"
        }
        dict set declared $section done
        set section ""
        continue
    }
    if {$line eq ""} {
        continue
    }
    if {$statement eq "" && ![string match "- *" $line]} {
        close $def
        error "placement_repair_classes: $::env(CLASSES_BEFORE):$number: unparsed line in $section: $line"
    }
    append statement " " $line
    if {![string match "*;" $line]} {
        continue
    }
    incr read
    if {![regexp {^\s*-\s+(\S+)\s+(\S+)} $statement -> name rest]} {
        close $def
        error "placement_repair_classes: $::env(CLASSES_BEFORE):$number: unparsed statement in $section"
    }
    if {$section eq "COMPONENTS"} {
        dict set before_cells [string map {\\ {}} $name] $rest
    } else {
        set head [lindex [split [regsub {\s\+\s.*$} $statement ""] ";"] 0]
        foreach {all inst pin} [regexp -all -inline {\(\s*(\S+)\s+(\S+)\s*\)} $head] {
            if {$inst eq "PIN"} {
                dict set before_pins "PIN/[string map {\\ {}} $pin]" $name
                continue
            }
            dict set before_pins "[string map {\\ {}} $inst]/$pin" $name
            if {$pin in {X Y}} {
                dict set before_drivers $name [string map {\\ {}} $inst]
            }
        }
    }
    set statement ""
}
close $def
foreach section {COMPONENTS NETS} {
    if {![dict exists $declared $section] || [dict get $declared $section] ne "done"} {
        error "placement_repair_classes: $::env(CLASSES_BEFORE) has no complete $section section"
    }
}

# ----------------------------------------------------------------------------
# Repair cells and their trees
# ----------------------------------------------------------------------------

proc plain {name} {
    return [string map {\\ {}} $name]
}

proc unit_of {name} {
    if {[regexp {^(g_lane\[\d+\]\.u_\w+|u_\w+)} [plain $name] -> unit]} {
        regsub -all {\[\d+\]} $unit {[*]} unit
        regsub {^(u_[wt]bank)\d+$} $unit {\1*} unit
        return $unit
    }
    return "top level"
}

proc cell_area {inst} {
    set master [$inst getMaster]
    return [expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}]
}

# The stage adds buffers and inverters alone, named as setup repair names
# them. A cell of another kind stops the run, because its loads cannot be
# handed back to one driver.
set repair [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(rebuffer|split|clone|gate_clone)\d+(_\d+)?$} $name]} {
        continue
    }
    if {[dict exists $before_cells [plain $name]]} {
        continue
    }
    set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
    if {$cell eq ""} {
        error "placement_repair_classes: no library cell for $name ([[$inst getMaster] getName])"
    }
    set inverting [get_property $cell is_inverter]
    if {![get_property $cell is_buffer] && !$inverting} {
        error "placement_repair_classes: $name ([[$inst getMaster] getName]) is neither a buffer nor an inverter"
    }
    dict set repair $name [expr {$inverting ? 1 : 0}]
}
if {[dict size $repair] == 0} {
    error "placement_repair_classes: no placement repair cell in $::env(CLASSES_DB)"
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list iterm $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list bterm $bterm]
        }
    }
    return {}
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

# Loads below a net through the repair cells, with the cells and their depth.
# A load behind an odd number of inverters cannot take the original net.
proc walk {net parity depth} {
    set cells {}
    set loads {}
    set deepest $depth
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || ![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[dict exists $::repair $name]} {
            set below [output_net $inst]
            lappend cells $inst
            if {$below eq "NULL"} {
                continue
            }
            lassign [walk $below [expr {$parity ^ [dict get $::repair $name]}] [expr {$depth + 1}]] \
                more_cells more_loads more_depth
            lappend cells {*}$more_cells
            lappend loads {*}$more_loads
            set deepest [expr {max($deepest, $more_depth)}]
        } else {
            lappend loads [list iterm $iterm $parity]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} {
            lappend loads [list bterm $bterm $parity]
        }
    }
    return [list $cells $loads $deepest]
}

# Each tree hangs from a net whose driver is not a repair cell.
set trees {}
set reached 0
foreach net [$block getNets] {
    set feeds 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [dict exists $repair [[$iterm getInst] getName]]} {
            set feeds 1
            break
        }
    }
    if {!$feeds} {
        continue
    }
    set source [driver_of $net]
    if {$source eq ""} {
        error "placement_repair_classes: net [$net getName] feeds repair cells and has no driver"
    }
    lassign $source kind term
    if {$kind eq "iterm" && [dict exists $repair [[$term getInst] getName]]} {
        continue
    }
    lassign [walk $net 0 0] cells loads depth
    if {$kind eq "iterm"} {
        set driver_inst [plain [[$term getInst] getName]]
        set driver_cell [[[$term getInst] getMaster] getName]
        set driver_pin  "$driver_inst/[[$term getMTerm] getName]"
    } else {
        set driver_inst "port [$term getName]"
        set driver_cell port
        set driver_pin  [$term getName]
    }
    set area 0.0
    set cell_rows {}
    foreach cell $cells {
        set area [expr {$area + [cell_area $cell]}]
        lappend cell_rows [list [plain [$cell getName]] [[$cell getMaster] getName] [cell_area $cell]]
    }
    incr reached [llength $cells]
    lappend trees [dict create net $net name [plain [$net getName]] kind $kind \
        driver_inst $driver_inst driver_cell $driver_cell driver_pin $driver_pin \
        cells $cells cell_rows $cell_rows loads $loads depth $depth area $area]
}
if {$reached != [dict size $repair]} {
    error "placement_repair_classes: $reached of [dict size $repair] repair cells lie in a tree from an original driver"
}

# ----------------------------------------------------------------------------
# Original nets
# ----------------------------------------------------------------------------

# Every load goes back to the net that it had before placement, and the
# repair cells go. The repair also moved loads of netlist inverters onto its
# own inverters, so a tree can restore more than one net. A load that had no
# net then (a scan input stitched after placement) goes back to the tree's
# own net, and one behind an odd number of inverters stops the run.
proc position {kind term} {
    if {$kind eq "iterm"} {
        return [lrange [$term getAvgXY] 1 2]
    }
    return [lrange [$term getFirstPinLocation] 1 2]
}

# The placer also drops netlist buffers and inverters. A net that one of
# them drove is built again with a copy of that cell at its first load, fed
# from its own net before placement, so that the tree's loads find the
# netlist's structure.
set restored {}
proc restore_net {name point} {
    set net [$::block findNet $name]
    if {$net ne "NULL"} {
        return $net
    }
    if {![dict exists $::before_drivers $name]} {
        error "placement_repair_classes: net $name is gone and had no buffer or inverter driving it"
    }
    set driver [dict get $::before_drivers $name]
    set master [[ord::get_db] findMaster [dict get $::before_cells $driver]]
    if {$master eq "NULL" || ![dict exists $::before_pins "$driver/A"]} {
        error "placement_repair_classes: the dropped driver $driver of $name cannot be built again"
    }
    set inst [odb::dbInst_create $::block $master "restored_$driver"]
    set net  [odb::dbNet_create $::block $name]
    $inst setLocation {*}$point
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $net
        } elseif {[$iterm isInputSignal]} {
            $iterm connect [restore_net [dict get $::before_pins "$driver/A"] $point]
        }
    }
    lappend ::restored $driver
    return $net
}

set unbuffered {}
foreach tree $trees {
    set net [dict get $tree net]
    set targets [list [$net getName]]
    lassign [driver_of $net] kind term
    set points [list [position $kind $term]]
    set fanout 0
    foreach load [dict get $tree loads] {
        lassign $load kind term parity
        set target $net
        if {$kind eq "iterm"} {
            set key "[plain [[$term getInst] getName]]/[[$term getMTerm] getName]"
        } else {
            set key "PIN/[plain [$term getName]]"
        }
        if {[dict exists $before_pins $key]} {
            set target [restore_net [dict get $before_pins $key] [position $kind $term]]
        } elseif {$parity} {
            error "placement_repair_classes: $key had no net and sits behind an odd number of inverters"
        }
        $term disconnect
        $term connect $target
        if {[$target getName] eq [$net getName]} {
            incr fanout
            lappend points [position $kind $term]
        } elseif {[lsearch -exact $targets [$target getName]] < 0} {
            lappend targets [$target getName]
        }
    }
    set xs {}
    set ys {}
    foreach point $points {
        lappend xs [lindex $point 0]
        lappend ys [lindex $point 1]
    }
    set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                       + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    dict set tree length  $length
    dict set tree fanout  $fanout
    dict set tree targets $targets
    lappend unbuffered $tree
}
set trees $unbuffered
foreach tree $trees {
    foreach cell [dict get $tree cells] {
        set nets {}
        foreach iterm [$cell getITerms] {
            if {[$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
                lappend nets [$iterm getNet]
            }
        }
        odb::dbInst_destroy $cell
        foreach net $nets {
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
        }
    }
}

# Nets held constant by the case analysis carry no wire estimate, so the
# analysis is lifted and the wires estimated again.
set held [get_ports -quiet {scan_en test_mode}]
set held_nets {}
foreach port $held {
    lappend held_nets [get_full_name [get_nets -of_objects $port]]
}
if {[llength $held] > 0} {
    unset_case_analysis $held
}
estimate_parasitics -placement

set length_limit [expr {[rsz::find_max_wire_length] * 1e6}]
if {![string is double -strict $length_limit] || $length_limit <= 0} {
    error "placement_repair_classes: no wire length limit from the library's buffers ($length_limit)"
}

proc number {value what} {
    if {![string is double -strict $value]} {
        error "placement_repair_classes: $what is not a number ($value)"
    }
    return $value
}

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

# Worst transition, load and fanout check of one net, each as its limit,
# value and slack, read from the timer's own check report.
proc net_checks {name} {
    with_output_to_variable text {
        report_check_types -max_slew -max_capacitance -max_fanout -net $name -verbose -digits 4
    }
    set checks [dict create]
    set kind ""
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {$line eq "" || [regexp {^-+$} $line] || [regexp {^Pin \S+} $line]} {
            continue
        }
        if {$line in {"max slew" "max capacitance" "max fanout"}} {
            set kind [dict get {"max slew" transition "max capacitance" capacitance "max fanout" fanout} $line]
        } elseif {[regexp {^max (slew|capacitance|fanout)\s+(\S+)$} $line -> what limit]} {
            set found_limit [number $limit "limit of $name"]
        } elseif {[regexp {^(slew|capacitance|fanout)\s+(\S+)$} $line -> what value]} {
            set found_value [number $value "value of $name"]
        } elseif {[regexp {^Slack\s+(\S+)\s+\((MET|VIOLATED)\)$} $line -> slack]} {
            if {$kind eq ""} {
                error "placement_repair_classes: check of $name without its kind"
            }
            dict set checks $kind [list $found_limit $found_value [number $slack "slack of $name"]]
        } else {
            error "placement_repair_classes: unparsed line in the checks of $name: $line"
        }
    }
    return $checks
}

# A net takes the first limit that it breaks in this order: capacitance and
# fanout of the driver, transition at any pin, then length against the
# longest wire that the library's buffers drive within the transition
# limit. A net that breaks none was buffered for timing, or at the places
# of the repair's own pass, which differ from the final ones.
set classes {capacitance fanout transition "wire length" timing}
set rows {}
foreach tree $trees {
    set net  [dict get $tree net]
    set name [dict get $tree name]
    set worst [dict create]
    foreach target [dict get $tree targets] {
        dict for {kind check} [net_checks $target] {
            if {![dict exists $worst $kind] || [lindex $check 2] < [lindex [dict get $worst $kind] 2]} {
                dict set worst $kind $check
            }
        }
    }
    # The timer checks no limit on a net that a tie cell drives.
    if {![dict exists $worst transition] || ![dict exists $worst capacitance]} {
        if {![string match "*__conb_*" [dict get $tree driver_cell]]} {
            error "placement_repair_classes: the timer gives no transition or load check on $name"
        }
        dict set worst transition {0 0 1e30}
        dict set worst capacitance {0 0 1e30}
    }
    lassign [dict get $worst transition] slew_limit worst_slew slew_slack
    lassign [dict get $worst capacitance] cap_limit load cap_slack
    lassign {0 0 1e30} fanout_limit fanout fanout_slack
    if {[dict exists $worst fanout]} {
        lassign [dict get $worst fanout] fanout_limit fanout fanout_slack
    }
    set broken {}
    if {$cap_limit > 0 && $cap_slack < 0} {
        lappend broken capacitance
    }
    if {$fanout_limit > 0 && $fanout_slack < 0} {
        lappend broken fanout
    }
    if {$slew_limit > 0 && $slew_slack < 0} {
        lappend broken transition
    }
    if {[dict get $tree length] > $length_limit} {
        lappend broken "wire length"
    }
    set class [expr {[llength $broken] ? [lindex $broken 0] : "timing"}]
    set note ""
    if {$slew_limit == 0} {
        set class "tied net"
    } elseif {[lsearch -exact $held_nets $name] >= 0} {
        set note "held by case analysis"
    } elseif {[string match "u_reset_core.*" [dict get $tree driver_inst]]} {
        set note "core reset"
    }
    dict set tree class  $class
    dict set tree broken $broken
    dict set tree slew   $worst_slew
    dict set tree slew_limit $slew_limit
    dict set tree load   $load
    dict set tree note   $note
    lappend rows $tree
}

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

file mkdir $::env(CLASSES_OUT)
set out [open [file join $::env(CLASSES_OUT) nets.tsv] w]
puts $out "net\tdriver\tdriver_cell\tunit\tfanout\tlength_um\tload_pf\tslew_ns\tslew_limit_ns\tbroken\tclass\tnote\tcells\tarea_um2\tdepth"
foreach row $rows {
    puts $out [join [list [dict get $row name] [dict get $row driver_pin] [dict get $row driver_cell] \
        [unit_of [dict get $row driver_inst]] [dict get $row fanout] [format %.1f [dict get $row length]] \
        [format %.4f [dict get $row load]] [format %.3f [dict get $row slew]] \
        [format %.3f [dict get $row slew_limit]] [join [dict get $row broken] ,] [dict get $row class] \
        [dict get $row note] [llength [dict get $row cells]] [format %.3f [dict get $row area]] \
        [dict get $row depth]] \t]
}
close $out

set out [open [file join $::env(CLASSES_OUT) cells.tsv] w]
puts $out "cell\tmaster\tarea_um2\tnet\tclass\tnote"
foreach row $rows {
    foreach cell [dict get $row cell_rows] {
        lassign $cell name master area
        puts $out [join [list $name $master [format %.3f $area] [dict get $row name] \
            [dict get $row class] [dict get $row note]] \t]
    }
}
close $out

proc summary {title key rows} {
    set count [dict create]
    set area  [dict create]
    set nets  [dict create]
    foreach row $rows {
        set label [apply $key $row]
        dict incr count $label [llength [dict get $row cells]]
        dict incr nets $label
        if {![dict exists $area $label]} {
            dict set area $label 0.0
        }
        dict set area $label [expr {[dict get $area $label] + [dict get $row area]}]
    }
    puts "placement_repair_classes: $title"
    puts [format "  %-40s %7s %7s %10s" Group Nets Cells "Area um2"]
    foreach label [lsort -command [list compare_cells $count] [dict keys $count]] {
        puts [format "  %-40s %7d %7d %10.1f" $label [dict get $nets $label] \
            [dict get $count $label] [dict get $area $label]]
    }
}

proc compare_cells {count a b} {
    return [expr {[dict get $count $b] - [dict get $count $a]}]
}

proc slew_band {row} {
    set slew [dict get $row slew]
    foreach bound {1.0 1.5 3.0} {
        if {$slew <= $bound} {
            return [format "worst transition up to %.1f ns" $bound]
        }
    }
    return "worst transition over 3.0 ns"
}

proc fanout_band {row} {
    set fanout [dict get $row fanout]
    foreach bound {4 16 64 256} {
        if {$fanout <= $bound} {
            return "fanout up to $bound"
        }
    }
    return "fanout over 256"
}

proc length_band {row} {
    set length [dict get $row length]
    foreach bound {100 250 500 1000} {
        if {$length <= $bound} {
            return "length up to $bound um"
        }
    }
    return "length over 1000 um"
}

set total_area 0.0
foreach row $rows {
    set total_area [expr {$total_area + [dict get $row area]}]
}
puts [format "placement_repair_classes: %d cells, %.1f um2 on %d original nets; wire length limit %.0f um" \
    [dict size $repair] $total_area [llength $rows] $length_limit]
puts "placement_repair_classes: [llength $restored] netlist buffers and inverters dropped by the placer built again for the trial"
summary "by limit" {row {dict get $row class}} $rows
summary "by limit and note" {row {string trim "[dict get $row class] [dict get $row note]"}} $rows
summary "by limit and worst transition" {row {return "[dict get $row class], [slew_band $row]"}} $rows
summary "by unit" {row {unit_of [dict get $row driver_inst]}} $rows
summary "by driver cell" {row {dict get $row driver_cell}} $rows
summary "by fanout" {row {fanout_band $row}} $rows
summary "by net length" {row {length_band $row}} $rows
