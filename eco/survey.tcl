# ============================================================================
# survey.tcl : hold and transition misses at one mode and corner
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set db      [need_env ECO_DB]
set spef    [need_env ECO_SPEF]
set sdc     [need_env ECO_SDC]
set mode    [need_env ECO_MODE]
set corner  [need_env ECO_CORNER]
set out     [need_env ECO_OUT]

load_one_corner $db $corner $spef $sdc

# ----------------------------------------------------------------------------
# Misses
# ----------------------------------------------------------------------------

set holds       [hold_misses $eco_hold_margin]
set setup_slack [worst_slack -max]
set hold_slack  [worst_slack -min]

array set is_clock {}
foreach pin [clock_network_pins] {
    set is_clock([get_full_name $pin]) 1
}

release_case_analysis
set clock_slews {}
set data_slews  {}
foreach miss [slew_misses $eco_near_slew] {
    if {[info exists is_clock([lindex $miss 0])]} {
        lappend clock_slews $miss
    } else {
        lappend data_slews $miss
    }
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

lassign [worst_design_slew $eco_max_slew] data_pin data_slew

set clock_slew 0.0
set clock_pin  ""
foreach name [array names is_clock] {
    set object [get_pins -quiet $name]
    if {$object eq ""} {
        set object [get_ports $name]
    }
    set slew [get_property $object slew_max]
    if {$slew > $clock_slew} {
        set clock_slew $slew
        set clock_pin  $name
    }
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set table [open $out w]
puts $table "# mode\tcorner\tclass\tname\tvalue"
foreach {class list} [list hold $holds data_transition $data_slews clock_transition $clock_slews] {
    foreach miss $list {
        puts $table [join [list $mode $corner $class {*}$miss] \t]
    }
}
foreach {figure value} [list setup_slack $setup_slack hold_slack $hold_slack \
                            data_slew $data_slew clock_slew $clock_slew] {
    puts $table [join [list $mode $corner figure $figure [format %.4f $value]] \t]
}
close $table

puts [format "survey: %-5s %s setup %+.3f ns, hold %+.3f ns, worst data slew %.3f ns at %s, worst clock slew %.3f ns at %s" \
    $mode $corner $setup_slack $hold_slack $data_slew $data_pin $clock_slew $clock_pin]
proc over {list limit} {
    set count 0
    foreach miss $list {
        if {[lindex $miss 1] > $limit} {
            incr count
        }
    }
    return $count
}
puts [format "survey: %-5s %s %d hold misses, %d data and %d clock transitions over %.2f ns, %d and %d over %.2f ns" \
    $mode $corner [llength $holds] [over $data_slews $eco_max_slew] [over $clock_slews $eco_max_slew] \
    $eco_max_slew [llength $data_slews] [llength $clock_slews] $eco_near_slew]
foreach {class list} [list hold $holds data_transition $data_slews clock_transition $clock_slews] {
    foreach miss [lrange [lsort -real -index 1 [expr {$class eq "hold" ? "-increasing" : "-decreasing"}] $list] 0 4] {
        puts [format "survey: %-5s %s %-16s %.4f %s" $mode $corner $class [lindex $miss 1] [lindex $miss 0]]
    }
}
