# ============================================================================
# 6_cts.tcl : clock tree, setup and hold repair
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set_thread_count $threads

# ----------------------------------------------------------------------------
# Design at both corners
# ----------------------------------------------------------------------------

# Hold is repaired at the fast corner. The SRAM has a typical view only, so
# both corners read it, and the SDC derates it by 10%.
set fast_lib $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib

define_corners slow fast
read_liberty -corner slow $slow_lib
read_liberty -corner slow $sram_lib
read_liberty -corner fast $fast_lib
read_liberty -corner fast $sram_lib

read_db $results/5_place.odb
read_timing
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook FLOW_SETUP_TCL

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Clock buffers and inverters only. Plain inverters and buffers in the tree
# balanced the rising edge but left about 1 ns between falling edges, which
# the SRAMs launch their read data on.
set clock_cells {
    sky130_fd_sc_hd__clkbuf_4
    sky130_fd_sc_hd__clkbuf_8
    sky130_fd_sc_hd__clkbuf_16
    sky130_fd_sc_hd__clkinv_4
    sky130_fd_sc_hd__clkinv_8
    sky130_fd_sc_hd__clkinv_16
}

# The tree builder aims its slew limit at register pins only unless the
# clock path carries one, and inner levels then reached 0.9 ns after
# routing. Sign-off holds every clock pin to 150 ps at the typical corner,
# which the 0.45 ns limit of the first tree missed at 4,393 pins (207 ps).
# The 0.2 ns limit here, for this session alone, with leaf clusters of at
# most 20 sinks within 60 um, aims the leaves below 150 ps at tt_025C_1v80.
# Skew is held to half of its 0.6 ns budget, leaving the rest to routing.
set_max_transition -clock_path $cts_build_slew [all_clocks]

# A hook may prepare the build, for example by keeping the nets of small
# clock gates that drive their flops directly.
run_hook PRE_CTS_TCL

clock_tree_synthesis \
    -buf_list                     $clock_cells \
    -max_skew                     0.3 \
    -sink_clustering_enable \
    -sink_clustering_size         $cts_leaf_size \
    -sink_clustering_max_diameter $cts_leaf_diameter

report_cts

# A hook may change the built tree before its placement is legalized.
run_hook POST_TREE_TCL

# conb_1 beside some cells breaks the npc.2 rule.
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement

# ----------------------------------------------------------------------------
# Constraints with the built tree
# ----------------------------------------------------------------------------

# The port budgets count from the mean clock arrival at the registers, which
# the SDC reads from the tree once this is set.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $sdc_file
run_hook PORT_BUDGETS_TCL

report_clock_latency -corner slow -digits 3
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Electrical, setup and hold repair
# ----------------------------------------------------------------------------

# The tree builder moves each clock gate to the middle of its own subtree,
# which leaves the gate enables as long nets from the controller. Repair
# aims at the next stepping's 1.0 ns transition limit, which costs few cells
# now and spares the ECO.
set_max_transition 1.0 [current_design]
repair_design

repair_timing -setup -setup_margin $setup_margin {*}$cts_setup_options

# The margin covers the 20 ps of hold uncertainty that the next stepping
# adds and what routing takes from the estimate.
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

run_hook POST_CTS_TCL

estimate_parasitics -placement
report_clock_latency -corner slow -digits 3
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
save_stage 6_cts
