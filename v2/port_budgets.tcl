# ============================================================================
# port_budgets.tcl : output budgets timed as sign-off times them
# ============================================================================

# The port budgets count from a reference register's clock arrival. For an
# output, this timer takes that register's late arrival into the hold check
# and its early one into the setup check, and sign-off's timer the other way
# round, which made the layout 0.11 ns more pessimistic than sign-off on
# output hold at ff_n40C_1v95 and 0.29 ns on output setup at ss_100C_1v60.
# A session with two corners also takes one register for both, which may
# lie off the mean arrival at each. Each output delay is therefore moved by
# the register's spread between early and late arrival and by its offset
# from the mean, the minimum delays at the fast corner and the maximum ones
# at the slow corner, so that each check is timed as sign-off times it at
# the corner that decides it. Input delays are left as they are.

proc clock_arrivals {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "port_budgets: no arrival of $clock at [get_full_name $pin] at $corner"
    }
    return [list $early $late]
}

# Corners that decide hold and setup: the only one, or "fast" and "slow".
proc budget_corners {} {
    set corners [lmap scene [sta::scenes] {$scene name}]
    if {[llength $corners] == 1} {
        return [list [lindex $corners 0] [lindex $corners 0]]
    }
    foreach role {fast slow} {
        set found [lsearch -inline -glob $corners *$role*]
        if {$found eq "" } {
            set found [lsearch -inline -glob $corners [expr {$role eq "fast" ? "ff_*" : "ss_*"}]]
        }
        if {$found eq ""} {
            error "port_budgets: no $role corner among $corners"
        }
        lappend picked $found
    }
    return $picked
}

proc align_output_budgets {} {
    lassign [budget_corners] hold_corner setup_corner
    close [file tempfile file port_budgets.sdc]
    write_sdc $file
    set text [open $file]
    set lines [split [read $text] "\n"]
    close $text
    file delete $file

    set moved 0
    foreach line $lines {
        if {![regexp {^set_output_delay ([-0-9.e]+) -clock \[get_clocks \{(\S+)\}\] -(min|max) .*-reference_pin \[get_pins \{(\S+)\}\] (\[get_ports .*\])$} \
                  $line -> delay clock side reference ports]} {
            continue
        }
        set corner [expr {$side eq "min" ? $hold_corner : $setup_corner}]
        set key $clock,$reference,$corner,$side
        if {![info exists shift($key)]} {
            lassign [clock_arrivals [get_pins $reference] $clock $corner] early late
            set mean [mean_clock_arrival $clock $corner]
            set offset [expr {($early + $late) / 2.0 - $mean}]
            set spread [expr {$late - $early}]
            set shift($key) [expr {$side eq "min" ? $spread + $offset : -$spread + $offset}]
            puts [format "port_budgets: %s %s at %s, reference %+.3f ns from the mean, spread %.3f ns" \
                $clock $side $corner $offset $spread]
        }
        set_output_delay [expr {$delay + $shift($key)}] -clock $clock -$side \
            -reference_pin [get_pins $reference] [subst $ports]
        incr moved
    }
    if {$moved == 0} {
        error "port_budgets: no output delay with a reference register"
    }
    puts "port_budgets: $moved output delays moved"
}

align_output_budgets
