# ============================================================================
# reset_timing.tcl : core reset slack at its reset and gate pins
# ============================================================================

# A report, not a check. It reads a routed database with its own extraction
# at one corner and one mode, finds every register reset pin and clock-gate
# enable below the core reset synchronizer, and writes one row a pin: the
# late and early arrival, the recovery or gating setup slack, the removal or
# gating hold slack, and the slew. Slack on the gate enables is also given
# for the paths through the synchronizer's multiplexer alone.
#
# Inputs (environment): RESET_DB, RESET_SPEF, RESET_LIBS (a list),
# RESET_SDC, RESET_OUT (the table). A missing pin set, or a slack that is
# not a number where a check applies, stops the run with an error.

foreach name {RESET_DB RESET_SPEF RESET_LIBS RESET_SDC RESET_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "reset_timing: $name is not set"
    }
}

set_thread_count 2
foreach lib $::env(RESET_LIBS) {
    read_liberty $lib
}
read_db $::env(RESET_DB)
read_spef $::env(RESET_SPEF)
set ::clock_tree_built 1
read_sdc $::env(RESET_SDC)

# ----------------------------------------------------------------------------
# Pins below the synchronizer
# ----------------------------------------------------------------------------

set sync_output [get_pins -quiet {u_reset_core.stage2$_DFF_PN0_/Q}]
if {[llength $sync_output] != 1} {
    error "reset_timing: no u_reset_core.stage2 register"
}

proc number {pin property} {
    set value [get_property $pin $property]
    if {![string is double -strict $value]} {
        error "reset_timing: [get_full_name $pin] has no $property ($value)"
    }
    return $value
}

# Both sources of the reset meet in the multiplexer, so its output carries
# the reset in either mode.
set select ""
foreach pin [get_fanout -from $sync_output -trace_arcs all] {
    if {[get_property $pin direction] eq "output"
        && [regexp {__mux2i?_\d+$} [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend select $pin
    }
}
if {[llength $select] != 1} {
    error "reset_timing: [llength $select] multiplexers below u_reset_core.stage2, not 1"
}

set reset_pins {}
set gate_pins {}
foreach pin [get_fanout -from $select -trace_arcs all -endpoints_only] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set name [get_property $pin lib_pin_name]
    if {[regexp {__s?df\w+_\d+$} $master] && $name in {RESET_B SET_B}} {
        lappend reset_pins $pin
    } elseif {[regexp {__s?dlclkp_\d+$} $master] && $name eq "GATE"} {
        lappend gate_pins $pin
    }
}
if {[llength $reset_pins] == 0 || [llength $gate_pins] == 0} {
    error "reset_timing: [llength $reset_pins] reset pins and [llength $gate_pins] gate enables found"
}

# Slew at every load of the nets from the multiplexer through buffers and
# inverters, which carry the reset itself
set tree_slew 0.0
set outputs [list $select]
while {[llength $outputs]} {
    set outputs [lassign $outputs output]
    foreach pin [get_pins -of_objects [get_nets -of_objects $output]] {
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        set tree_slew [expr {max($tree_slew, [number $pin slew_max])}]
        set cell [get_cells -of_objects $pin]
        if {[regexp {__(buf|clkbuf|bufbuf|inv|clkinv)_\d+$} [get_property $cell ref_name]]} {
            foreach next [get_pins -of_objects $cell] {
                if {[get_property $next direction] eq "output"} {
                    lappend outputs $next
                }
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Slack by pin
# ----------------------------------------------------------------------------

# A slack this large means that no check applies in this mode.
set unconstrained 1e20

proc through_slack {pin delay} {
    set path [find_timing_paths -path_delay $delay -through $::select -to $pin]
    if {[llength $path] == 0} {
        return $::unconstrained
    }
    return [get_property $path slack]
}

proc add_figure {key value} {
    global figures
    if {![info exists figures($key)]} {
        set figures($key) [list $value $value]
    } else {
        lassign $figures($key) low high
        set figures($key) [list [expr {min($low, $value)}] [expr {max($high, $value)}]]
    }
}

set out [open $::env(RESET_OUT) w]
puts $out "pin\tkind\tarrival_late_ns\tarrival_early_ns\tslack_late_ns\tslack_early_ns\tslew_ns"
foreach kind {reset gate} pins [list $reset_pins $gate_pins] {
    foreach pin $pins {
        set late  [number $pin slack_max]
        set early [number $pin slack_min]
        set slew  [number $pin slew_max]
        set row [list [get_full_name $pin] $kind]
        foreach property {arrival_max arrival_min} {
            set value [get_property $pin $property]
            if {[string is double -strict $value] && abs($value) < $unconstrained} {
                lappend row [format %.3f $value]
            } else {
                lappend row "-"
            }
        }
        foreach value [list $late $early] figure {late early} {
            if {$value < $unconstrained} {
                add_figure ${kind}_$figure $value
                lappend row [format %.3f $value]
            } else {
                lappend row "-"
            }
        }
        if {$kind eq "reset"} {
            foreach property {arrival_max arrival_min} {
                set value [get_property $pin $property]
                if {[string is double -strict $value] && abs($value) < $unconstrained} {
                    add_figure reset_$property $value
                }
            }
        } else {
            foreach delay {max min} {
                set value [through_slack $pin $delay]
                if {$value < $unconstrained} {
                    add_figure gate_reset_$delay $value
                }
            }
        }
        add_figure ${kind}_slew $slew
        lappend row [format %.3f $slew]
        puts $out [join $row \t]
    }
}
close $out

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

proc range_of {key} {
    global figures
    if {![info exists figures($key)]} {
        return "unconstrained"
    }
    return [format "%+.3f to %+.3f ns" {*}$figures($key)]
}

if {![info exists figures(reset_arrival_max)]} {
    error "reset_timing: no arrival at the reset pins"
}
set earliest "-"
if {[info exists figures(reset_arrival_min)]} {
    set earliest [format %.3f [lindex $figures(reset_arrival_min) 0]]
}
puts [format "reset_timing: %d reset pins, recovery %s, removal %s, arrival %s to %.3f ns, slew at most %.3f ns at the pins and %.3f ns in the tree" \
    [llength $reset_pins] [range_of reset_late] [range_of reset_early] $earliest \
    [lindex $figures(reset_arrival_max) 1] [lindex $figures(reset_slew) 1] $tree_slew]
puts [format "reset_timing: %d gate enables, setup %s (from the reset %s), hold %s (from the reset %s)" \
    [llength $gate_pins] [range_of gate_late] [range_of gate_reset_max] \
    [range_of gate_early] [range_of gate_reset_min]]
