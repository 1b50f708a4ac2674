# ============================================================================
# pac_lp_func.sdc : functional mode constraints of the low-power revision
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period 10.0 [get_ports clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]

set_clock_uncertainty -setup 0.30 [all_clocks]
# The revision carries the foundry's aging guard band of the next stepping.
set_clock_uncertainty -hold  0.06 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Test inputs
# ----------------------------------------------------------------------------

# Functional mode holds both test inputs low, so the scan flops take D, the
# clock gates follow their enables and the reset synchronizers stay in the path.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# ----------------------------------------------------------------------------
# Drive, load and transition
# ----------------------------------------------------------------------------

set_driving_cell   -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load           0.015 [all_outputs]
set_max_transition 1.0   [current_design]
set_max_transition -clock_path 1.0 [all_clocks]

# The SRAM view limits its address and mask pins to 0.04 ns, which no cell
# meets at ss_100C_1v60 (buf_16 gives 46 ps into the bare pin). The timer takes
# a slew limit only on the design and its ports, so the layout reads a copy of
# the view that holds those pins to 0.15 ns, which a buf_8 at the pin meets
# (86 ps into 25 fF).

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM has a typical view only, so its delays carry 10% at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers once the tree is
# built, and from the ideal clock before it.
source /opt/signoff/sdc.tcl
set core_clock     [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

proc port_budget {direction clock delay ports} {
    set_${direction}_delay {*}$clock -max $delay [get_ports $ports]
    set_${direction}_delay {*}$clock -min 0.0    [get_ports $ports]
}

# Sample stream
port_budget input  $core_clock      4.0 {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}
port_budget output $core_clock      4.0 {s_axis_tready}

# Corrections
port_budget input  $core_clock      4.5 {corr_ready}
port_budget output $core_clock      4.5 {corr_data[*] corr_sector[*] corr_last corr_valid}

# Frame start
port_budget input  $core_clock      5.5 {frame_start}

# Register port
port_budget input  $register_clock 20.0 {reg_req reg_write reg_addr[*] reg_wdata[*]}
port_budget output $register_clock 20.0 {reg_rdata[*] reg_ack}

# The scan flops check SCD against the clock whatever SCE holds, so scan_in
# stays timed here with half a period. The last chain runs on reg_clk.
set register_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set core_chains    "\[[expr {$register_chain - 1}]:0\]"
port_budget input  $core_clock      5.0 "scan_in$core_chains"
port_budget output $core_clock      5.0 "scan_out$core_chains"
port_budget input  $register_clock  5.0 "scan_in\[$register_chain\]"
port_budget output $register_clock  5.0 "scan_out\[$register_chain\]"

# The test inputs are held here, but synthesis takes every register behind a
# gate whose test enable has no input delay as untimed and keeps its load
# multiplexer, so synthesis gives both the scan ports' budget.
if {[info exists ::synthesis]} {
    port_budget input $core_clock 5.0 {scan_en test_mode}
}

# ----------------------------------------------------------------------------
# Resets and clock domain crossings
# ----------------------------------------------------------------------------

# Both resets assert asynchronously and are released through two-flop
# synchronizers. The input delay only anchors their paths, whose arrival is
# bounded to one clk period without a hold check. The bound also covers every
# path through the synchronizers' clear arcs, and synthesis keeps the load
# multiplexer of any register on an excepted path instead of inferring its
# clock gate, so synthesis (which sets ::synthesis) times them by the input
# delay alone.
set_input_delay {*}$core_clock     0.0 [get_ports rst_n]
set_input_delay {*}$register_clock 0.0 [get_ports reg_rst_n]
if {![info exists ::synthesis]} {
    set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
}
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Every path between the clocks ends in a two-flop synchronizer or in a holding
# register that a synchronized request or acknowledge enables. One clk period
# bounds the skew between the bits of a held word.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk]     -to [get_clocks reg_clk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]     -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
