# ============================================================================
# pac_eco.limits.toml : Hearst-PAC sign-off targets of the next stepping
# ============================================================================

kind  = "block"
kit   = "sky130hd"
cells = 140000                      # ceiling, twice the 70,000 cells placed at five lanes

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"                  # signals; met5 carries supply only

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[timing]
max_slew_ns = 1.0

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.06, 0.3]

[[timing.clock]]
name           = ["reg_clk"]
modes          = ["func"]
period_ns      = 40.0
uncertainty_ns = [0.06, 0.3]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 50.0
uncertainty_ns = [0.06, 0.3]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

[[timing.port]]
name      = ["s_axis_*"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = ["corr_*"]
modes     = ["func"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name      = ["frame_start"]
modes     = ["func"]
input_ns  = [0.0, 5.5]

[[timing.port]]
name      = ["reg_*"]
modes     = ["func"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name    = ["*"]
driver  = "sky130_fd_sc_hd__buf_2"
load_ff = 15

# ----------------------------------------------------------------------------
# Throughput and latency
# ----------------------------------------------------------------------------

[[goal]]
figure = "line_interval_over_correlation_cycles"
value  = "bench_line_interval_cycles - 12100 / bench_lanes"
max    = 1475

[[goal]]
figure = "latency_over_correlation_cycles"
value  = "bench_latency_cycles - 12100 / bench_lanes"
max    = 375

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# A die of about 1,785 x 2,668 um holds the routed standard-cell area at the
# RTL freeze (892,056 um2 with taps) at 55% of the core less each SRAM and
# its 10 um halo. The bounds lie about one point of utilization either side.

[[goal]]
figure = "die_area_um2"
min    = 4720000
max    = 4810000
