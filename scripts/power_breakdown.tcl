# ============================================================================
# power_breakdown.tcl : power of the routed design by group
# ============================================================================

# Exits 2 when it cannot run.

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "breakdown: ERROR $name is not set"
        exit 2
    }
    return $::env($name)
}

set def_file      [need POWER_DEF]
set spef_file     [need POWER_SPEF]
set sdc_file      [need POWER_SDC]
set lef_files     [need POWER_LEFS]
set lib_files     [need POWER_LIBS]
set activity_file [need POWER_ACTIVITY]
set limits_file   [need POWER_LIMITS]

foreach file [concat $def_file $spef_file $sdc_file $lef_files $lib_files $activity_file $limits_file] {
    if {![file readable $file]} {
        puts "breakdown: ERROR $file cannot be read"
        exit 2
    }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach lef $lef_files {
    read_lef $lef
}
foreach lib $lib_files {
    read_liberty $lib
}
read_def $def_file
read_spef $spef_file

set ::clock_tree_built 1
read_sdc $sdc_file

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

# The sign-off activity file keeps its figures in the ::so namespace and sets
# every pin it names itself when sourced.
namespace eval ::so {}
source $activity_file

sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
puts $annotation
if {![regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated]} {
    puts "breakdown: ERROR no annotation summary"
    exit 2
}
if {![regexp -line {^(?:input|user)\s+(\d+)} $annotation -> annotated]} {
    set annotated 0
}
if {$annotated == 0 || $annotated < 0.95 * ($annotated + $unannotated)} {
    puts "breakdown: ERROR only $annotated of [expr {$annotated + $unannotated}] pins have activity"
    exit 2
}

# ----------------------------------------------------------------------------
# Power by group
# ----------------------------------------------------------------------------

sta::redirect_string_begin
report_power -digits 6
set report [sta::redirect_string_end]
puts $report

foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $report -> internal switching leakage watts]} {
        puts "breakdown: ERROR no $group line in the power report"
        exit 2
    }
    set power($group) [expr {$watts * 1e3}]
}

# Sign-off adds the limits' figure to every instance of a macro named there,
# on top of what its Liberty view gives.
set added 0.0
set input [open $limits_file]
while {[gets $input line] >= 0} {
    if {[regexp {^\s*macro_mw\.(\S+)\s*=\s*([0-9.]+)} $line -> master milliwatts]} {
        set count [llength [get_cells -quiet -filter "ref_name == $master" *]]
        puts [format "breakdown: %d instances of %s at %.2f mW each" $count $master $milliwatts]
        set added [expr {$added + $count * $milliwatts}]
    }
}
close $input

puts [format "breakdown: clock_mw %.3f sequential_mw %.3f combinational_mw %.3f macro_liberty_mw %.3f macro_added_mw %.3f total_mw %.3f" \
    $power(Clock) $power(Sequential) $power(Combinational) $power(Macro) $added \
    [expr {$power(Total) + $added}]]
exit 0
