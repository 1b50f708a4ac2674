# ============================================================================
# port_hold_trace.tcl : hold slack at output ports with and without the hold
#                       buffers on their paths
# ============================================================================

# A report, not a check. It reads a routed database with its own extraction
# at one corner and one mode, takes the worst hold path to each output port
# named in TRACE_PORTS, and writes one row a port: the slack, the number of
# hold buffers (cells named hold*) on the path, their delay, and the slack
# less that delay, which is what the port would have without them if the
# rest of the path stayed as it is.
#
# Inputs (environment): TRACE_DB, TRACE_SPEF, TRACE_LIBS (a list), TRACE_SDC,
# TRACE_PORTS (patterns), TRACE_OUT (the table). A port without a hold path,
# or a path that the script cannot read, stops the run with an error.

foreach name {TRACE_DB TRACE_SPEF TRACE_LIBS TRACE_SDC TRACE_PORTS TRACE_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "port_hold_trace: $name is not set"
    }
}

set_thread_count 2
foreach lib $::env(TRACE_LIBS) {
    read_liberty $lib
}
read_db $::env(TRACE_DB)
read_spef $::env(TRACE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TRACE_SDC)

set ports [get_ports $::env(TRACE_PORTS)]
if {[llength $ports] == 0} {
    error "port_hold_trace: no port matches $::env(TRACE_PORTS)"
}

set out [open $::env(TRACE_OUT) w]
puts $out "port\tslack_ns\thold_buffers\tbuffer_delay_ns\tslack_without_ns\tlaunch"
set with_buffers 0
set buffers 0
set worst ""
foreach port $ports {
    set port_name [get_full_name $port]
    set path [find_timing_paths -path_delay min -to $port]
    if {[llength $path] != 1} {
        error "port_hold_trace: $port_name has no hold path"
    }
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
        error "port_hold_trace: $port_name has no slack ($slack)"
    }

    set count 0
    set delay 0.0
    set launch [regsub {/[^/]+$} [get_full_name [get_property $path startpoint]] {}]
    set previous ""
    foreach point [get_property $path points] {
        set pin  [get_full_name [get_property $point pin]]
        set time [get_property $point arrival]
        if {[regexp {^hold[0-9]+/X$} $pin]} {
            if {$previous eq ""} {
                error "port_hold_trace: $port_name starts at a hold buffer"
            }
            incr count
            set delay [expr {$delay + $time - $previous}]
        }
        set previous $time
    }
    if {$launch eq ""} {
        error "port_hold_trace: no launching register on the path to $port_name"
    }
    set without [expr {$slack - $delay}]
    if {$count > 0} {
        incr with_buffers
        incr buffers $count
    }
    if {$worst eq "" || $without < [lindex $worst 1]} {
        set worst [list $port_name $without]
    }
    puts $out [format "%s\t%.3f\t%d\t%.3f\t%.3f\t%s" $port_name $slack $count $delay $without $launch]
}
close $out

puts [format "port_hold_trace: %d ports, %d with %d hold buffers, worst slack without them %.3f ns at %s" \
    [llength $ports] $with_buffers $buffers [lindex $worst 1] [lindex $worst 0]]
