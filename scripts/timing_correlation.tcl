# ============================================================================
# timing_correlation.tcl : layout timer's endpoint slacks for correlation
# ============================================================================

# A report, not a check. It times a routed database in the layout tool at
# the corners named in CORR_CORNERS, with the wires as a stage of the flow
# sees them (CORR_WIRES: placement, global_route or a SPEF per corner), and
# writes the reference register of each clock's port budgets, every
# endpoint's worst setup and hold slack, and the slew of every SRAM input
# and of every pin over CORR_SLEW.
# scripts/timing_correlation.py sets these beside sign-off's tables.
#
# Inputs (environment): CORR_DB, CORR_CORNERS, CORR_LIBS (one list of
# Liberty files a corner, in the same order), CORR_WIRES, CORR_SPEFS (with
# spef, one a corner), CORR_SDC, CORR_SLEW, CORR_OUT (a folder).

foreach name {CORR_DB CORR_CORNERS CORR_LIBS CORR_WIRES CORR_SDC CORR_SLEW CORR_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "timing_correlation: $name is not set"
    }
}
set corners $::env(CORR_CORNERS)
set wires   $::env(CORR_WIRES)
set out     $::env(CORR_OUT)
if {[llength $::env(CORR_LIBS)] != [llength $corners]} {
    error "timing_correlation: CORR_LIBS needs one list a corner"
}

set_thread_count 4
file mkdir $out

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

define_corners {*}$corners
foreach corner $corners libs $::env(CORR_LIBS) {
    foreach lib $libs {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(CORR_DB)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# The port budgets take their reference from the arrivals when the SDC is
# read. CORR_ORDER=sdc_first reads it before the wires, as the route stage
# does today.
set ::clock_tree_built 1
set order [expr {[info exists ::env(CORR_ORDER)] ? $::env(CORR_ORDER) : "wires_first"}]
if {$order eq "sdc_first"} {
    read_sdc $::env(CORR_SDC)
} elseif {$order ne "wires_first"} {
    error "timing_correlation: unknown CORR_ORDER $order"
}

switch -- $wires {
    placement {
        estimate_parasitics -placement
    }
    global_route {
        global_route
        estimate_parasitics -global_routing
    }
    spef {
        set spefs $::env(CORR_SPEFS)
        if {[llength $spefs] != [llength $corners]} {
            error "timing_correlation: CORR_SPEFS needs one file a corner"
        }
        foreach corner $corners spef $spefs {
            read_spef -corner $corner $spef
        }
    }
    default {
        error "timing_correlation: unknown CORR_WIRES $wires"
    }
}
if {$order eq "wires_first"} {
    read_sdc $::env(CORR_SDC)
}

# CORR_BUDGETS names a script that moves the port budgets as the flow does.
if {[info exists ::env(CORR_BUDGETS)] && $::env(CORR_BUDGETS) ne ""} {
    source $::env(CORR_BUDGETS)
}

# ----------------------------------------------------------------------------
# Reference registers
# ----------------------------------------------------------------------------

# The reference of each clock's port budgets, and how far its clock arrival
# lies from the registers' mean at each corner.
set table [open $out/reference.tsv w]
puts $table "# clock\tcorner\treference\tarrival_ns\tmean_ns\toffset_ns"
foreach clock {clk reg_clk} {
    set words [at_mean_arrival $clock]
    set index [lsearch $words -reference_pin]
    if {$index < 0} {
        error "timing_correlation: $clock has no reference register"
    }
    set pin [lindex $words [expr {$index + 1}]]
    foreach corner $corners {
        set mean [mean_clock_arrival $clock $corner]
        with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
        set head "($clock ^) r "
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
            error "timing_correlation: no clock arrival at [get_full_name $pin] at $corner"
        }
        set arrival [list $early $late]
        set arrival [expr {([tcl::mathfunc::min {*}$arrival] + [tcl::mathfunc::max {*}$arrival]) / 2.0}]
        puts $table [format "%s\t%s\t%s\t%.4f\t%.4f\t%+.4f" $clock $corner [get_full_name $pin] \
            $arrival $mean [expr {$arrival - $mean}]]
    }
}
close $table

# ----------------------------------------------------------------------------
# Endpoint slacks
# ----------------------------------------------------------------------------

set table [open $out/slack.tsv w]
puts $table "# check\tcorner\tendpoint\tslack_ns"
foreach corner $corners {
    foreach {check delay} {setup max hold min} {
        set count 0
        foreach path [find_timing_paths -path_delay $delay -corner $corner \
                          -group_path_count 1000000 -endpoint_path_count 1] {
            set slack [get_property $path slack]
            if {![string is double -strict $slack]} {
                error "timing_correlation: unreadable slack $slack"
            }
            puts $table [format "%s\t%s\t%s\t%.4f" $check $corner \
                [get_full_name [get_property $path endpoint]] $slack]
            incr count
        }
        if {$count == 0} {
            error "timing_correlation: no $check path at $corner"
        }
        puts "timing_correlation: $corner $check $count endpoints"
    }
}
close $table

# ----------------------------------------------------------------------------
# Transitions
# ----------------------------------------------------------------------------

# Slews are read with the test inputs free, as sign-off reads them.
unset_case_analysis [all_inputs]
set table [open $out/slew.tsv w]
puts $table "# corner\tpin\tslew_ns"
foreach corner $corners {
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ sky130_sram_*"] -filter "direction == input"] {
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew]} {
            puts $table [format "%s\t%s\t%.4f" $corner [get_full_name $pin] $slew]
        }
    }
    sta::redirect_string_begin
    report_check_types -max_slew -max_count 20000 -digits 4 -corner $corner
    set report [sta::redirect_string_end]
    foreach line [split $report "\n"] {
        if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> pin limit slew slack]
            && $slew >= $::env(CORR_SLEW)} {
            puts $table [format "%s\t%s\t%.4f" $corner $pin $slew]
        }
    }
}
close $table
puts "timing_correlation: written to $out"
