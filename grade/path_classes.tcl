# ============================================================================
# path_classes.tcl : setup endpoints under a slack bound, by class
# ============================================================================

# Run from the repository root on a stage database of the grade or the base:
#   RESULTS_DIR=build/pac_125 PATHS_STAGE=5_place PATHS_SDC=... [PATHS_SPEF=...] PATHS_OUT=FILE
source [file join [file dirname [info script]] .. flow common.tcl]

set stage    [env_or PATHS_STAGE 5_place]
set sdc_file [env_or PATHS_SDC   $sdc_file]
set bound    [env_or PATHS_BOUND 2.0]
set out      [env_or PATHS_OUT   $results/paths_$stage.rpt]

load_stage $stage
if {[string match {[678]_*} $stage]} {
    set ::clock_tree_built 1
    read_sdc $sdc_file
}

set spef [env_or PATHS_SPEF ""]
if {$spef ne ""} {
    read_spef $spef
} elseif {[string match {[78]_*} $stage]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

report_worst_slack -max
report_tns

# One line for each endpoint below the bound, its slack and its startpoint
set file [open $out w]
puts $file "# stage $stage, clock period from $sdc_file, endpoints under $bound ns"
foreach path [find_timing_paths -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max $bound -sort_by_slack] {
    set end   [get_full_name [$path pin]]
    set pins  [[$path path] pins]
    set start [get_full_name [lindex $pins end]]
    foreach pin $pins {
        if {[regexp {/(CLK|clk0|clk1)$} [get_full_name $pin]]} {
            set start [get_full_name $pin]
            break
        }
    }
    puts $file [format "%8.3f %s %s" [expr {[$path slack] * 1e9}] $end $start]
}
close $file
puts "paths: [exec wc -l < $out] lines in $out"
