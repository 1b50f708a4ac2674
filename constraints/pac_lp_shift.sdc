# ============================================================================
# pac_lp_shift.sdc : scan shift mode constraints of the low-power revision
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period 50.0 [get_ports clk]
create_clock -name reg_clk -period 50.0 [get_ports reg_clk]

set_clock_uncertainty -setup 0.30 [all_clocks]
# The revision carries the foundry's aging guard band of the next stepping.
set_clock_uncertainty -hold  0.06 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Test inputs
# ----------------------------------------------------------------------------

# Shift holds both test inputs high, so every scan flop takes SCD, every clock
# gate is open through its test pin and the resets bypass their synchronizers.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# ----------------------------------------------------------------------------
# Drive, load and transition
# ----------------------------------------------------------------------------

set_driving_cell   -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load           0.015 [all_outputs]
set_max_transition 1.0   [current_design]
set_max_transition -clock_path 1.0 [all_clocks]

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

source /opt/signoff/sdc.tcl
set core_clock     [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

proc port_budget {direction clock delay ports} {
    set_${direction}_delay {*}$clock -max $delay [get_ports $ports]
    set_${direction}_delay {*}$clock -min 0.0    [get_ports $ports]
}

# Scan chains, the last on reg_clk
set register_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set core_chains    "\[[expr {$register_chain - 1}]:0\]"
port_budget input  $core_clock     10.0 "scan_in$core_chains"
port_budget output $core_clock     10.0 "scan_out$core_chains"
port_budget input  $register_clock 10.0 "scan_in\[$register_chain\]"
port_budget output $register_clock 10.0 "scan_out\[$register_chain\]"

# Core clock ports
port_budget input  $core_clock     10.0 {s_axis_tdata[*] s_axis_tvalid s_axis_tlast corr_ready frame_start}
port_budget output $core_clock     10.0 {s_axis_tready corr_data[*] corr_sector[*] corr_last corr_valid}

# Register port
port_budget input  $register_clock 10.0 {reg_req reg_write reg_addr[*] reg_wdata[*]}
port_budget output $register_clock 10.0 {reg_rdata[*] reg_ack}

# ----------------------------------------------------------------------------
# Resets and clock domain crossings
# ----------------------------------------------------------------------------

# With test_mode high each reset reaches its registers directly, through a
# buffer tree over every flop, but it stays asynchronous to the shift
# clocks. The tester changes a reset at most once in a 50 ns shift period,
# so its arrival is bounded to that period less the 10 ns port budget,
# without a hold check. The input delay only anchors the paths.
set_input_delay {*}$core_clock     0.0 [get_ports rst_n]
set_input_delay {*}$register_clock 0.0 [get_ports reg_rst_n]
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# The chains never cross between the clocks. The functional crossings end in
# synchronizers or qualified holding registers and keep the bound of the
# functional mode.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk]     -to [get_clocks reg_clk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]     -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
