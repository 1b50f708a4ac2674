# ============================================================================
# synth.tcl : gatesyn script for pac and its modules
# ============================================================================

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------

set top        pac
set out        build/pac/synth
set sdc        constraints/pac_func.sdc
set parameters {}
set resets     {}
set threads    8
set gate_bits  {}
set sources    {}
while {[llength $argv]} {
    set argv [lassign $argv word]
    switch -- $word {
        -top       { set argv [lassign $argv top] }
        -out       { set argv [lassign $argv out] }
        -sdc       { set argv [lassign $argv sdc] }
        -parameter { set argv [lassign $argv value]; lappend parameters $value }
        -reset     { set argv [lassign $argv value]; lappend resets $value }
        -threads   { set argv [lassign $argv threads] }
        -clock_gating { set argv [lassign $argv gate_bits] }
        default    { lappend sources $word }
    }
}
if {![llength $sources]} {
    error "synth.tcl: no RTL files given"
}
file mkdir $out

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set kit       $::env(PDK_ROOT)/sky130A/libs.ref
set platform  $::env(FLOW_HOME)/platforms/sky130hd
set sram      sky130_sram_2kbyte_1rw1r_32x512_8

# The cell library comes first, since it sets the units.
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $kit/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib

read_lef -tech $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $kit/sky130_sram_macros/lef/$sram.lef
flow_source $platform/setRC.tcl

# ----------------------------------------------------------------------------
# Cell choice
# ----------------------------------------------------------------------------

# Probe and power-domain cells are barred as in the platform.
set_dont_use {
    sky130_fd_sc_hd__probe_p_*
    sky130_fd_sc_hd__probec_p_*
    sky130_fd_sc_hd__lpflow_*
}

# Flops are kept to dfxtp, dfrtp, dfstp and dfrtn, which the flow swaps for
# their mux-D twins after the floorplan. Scan cells stay out of synthesis so
# that no logic mux is folded into them, and enable flops stay out because
# their scan twin (sedfxtp) costs twice the mux delay.
set_dont_use {
    sky130_fd_sc_hd__sdf*
    sky130_fd_sc_hd__sedf*
    sky130_fd_sc_hd__edf*
    sky130_fd_sc_hd__dfxbp_*
    sky130_fd_sc_hd__dfrbp_*
    sky130_fd_sc_hd__dfsbp_*
    sky130_fd_sc_hd__dfbbp_*
    sky130_fd_sc_hd__dfbbn_*
}

# The only clock gates are the instantiated sdlclkp cells with a test pin.
set_dont_use {
    sky130_fd_sc_hd__dlclkp_*
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set_thread_count $threads

# Registers keep their names, places and polarity, so that the netlist pairs
# register by register with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Modules keep their borders for the cell count, while logic is still
# optimised across them.
set_keep_hierarchy -all -across
if {[llength $resets]} {
    set_reset_inputs $resets
}

set options [list -top $top -language 1364-2005]
foreach value $parameters {
    lappend options -parameter $value
}

# The RTL sets the VERBOSE parameter of the SRAM's simulation model, so the
# model is read too. The library cell takes its place in the netlist.
read_rtl {*}$options {*}$sources $kit/sky130_sram_macros/verilog/$sram.v

# The constraints source the port budget procedures of the sign-off kit, and
# may leave out lines that synthesis cannot use when ::synthesis is set.
set ::synthesis 1
read_sdc -read_dir /opt/signoff $sdc

# An always enabled clock gate would be taken out without this.
set gates [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*"]
if {[llength $gates]} {
    set_dont_touch $gates
}

# Inferred gates take every group of at least gate_bits flops that share a
# load enable. Their test enable comes out tied low, and the layout's scan
# stage moves it to scan_en.
if {$gate_bits ne ""} {
    set_clock_gating -cells sky130_fd_sc_hd__sdlclkp_2 -min_bits $gate_bits
}

# The flow adds a scan mux in front of every flop after the floorplan, which
# costs about 0.18 ns at ss_100C_1v60, so synthesis aims that much short.
foreach clock [all_clocks] {
    set_clock_uncertainty -setup 0.48 $clock
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -effort medium -seed 0 -stages $out/stages

write_netlist -flat -paths $out/${top}_synth.v
if {$gate_bits ne ""} {
    write_hints $out/hints
}

report_results                   > $out/results.rpt
report_cell_usage                > $out/cells_by_module.rpt
report_cell_usage -flat          > $out/cells.rpt
report_estimate -path_count 4    > $out/estimate.rpt
report_checks -path_count 20     > $out/paths.rpt
report_check_types -violators    > $out/electrical.rpt
report_self_check                > $out/self_check.rpt
write_register_record -flat      $out/registers.tsv

# ----------------------------------------------------------------------------
# Cells by top-level instance
# ----------------------------------------------------------------------------

# Flat names begin with the path of their module, so the first part of a
# name gives the top-level instance. Cells without a path belong to the top.
set file [open $out/${top}_synth.v]
set cells {}
set flops {}
while {[gets $file line] >= 0} {
    if {![regexp {^\s+(\S+)\s+\\?(\S+)\s+\($} $line -> master name]} continue
    if {![string match sky130_* $master]} continue
    set instance [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : $top}]
    dict incr cells $instance
    dict incr flops $instance [regexp {^sky130_fd_sc_hd__(s|se|e)?df} $master]
}
close $file

set report [open $out/cells_by_instance.rpt w]
puts $report [format "%-28s %8s %8s" instance cells flops]
set all_cells 0
set all_flops 0
foreach instance [lsort -dictionary [dict keys $cells]] {
    puts $report [format "%-28s %8d %8d" $instance [dict get $cells $instance] [dict get $flops $instance]]
    incr all_cells [dict get $cells $instance]
    incr all_flops [dict get $flops $instance]
}
puts $report [format "%-28s %8d %8d" total $all_cells $all_flops]
close $report
