# ============================================================================
# pac_125.limits.toml : Hearst-PAC 125 MHz speed grade sign-off targets
# ============================================================================

# The grade runs the core at 8.0 ns and, as a new tape-out, carries the
# foundry's aging guard band of the next stepping (hold uncertainty 60 ps,
# maximum transition 1.0 ns on every net). The register port and scan shift
# clocks, the port delays outside the block, the pin edges and the 3:2
# outline at 55% utilization are the base's. The grade's die follows from
# its own routed cells.

kind  = "block"
kit   = "sky130hd"
cells = 140000                      # ceiling, twice the 70,000 cells placed at five lanes

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"                  # signals; met5 carries supply only

# Each SRAM takes 4 mW at 100 MHz, scaled with the clock to 125 MHz.
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[timing]
max_slew_ns = 1.0

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 8.0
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

# The delays outside the block are those of the front end, the sequencer
# and the register bus, which the faster core clock does not shorten.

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

# Counted in core cycles, as for the base. The grade changes no cycle of
# the line's timing.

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

# A die of about 1,788 x 2,674 um holds the grade's routed standard-cell
# area (906,861 um2 with taps) at 55% of the core less each SRAM and its
# 10 um halo. The bounds lie about one point of utilization either side.

[[goal]]
figure = "die_area_um2"
min    = 4760000
max    = 4820000
