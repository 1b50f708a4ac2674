# ============================================================================
# pac_lp.limits.toml : Hearst-PAC low-power revision sign-off targets
# ============================================================================

# The low-power revision keeps the base's function, cycle timing, clocks,
# port delays, pin edges and pin order. As a new tape-out it carries the
# foundry's aging guard band of the next stepping (hold uncertainty 60 ps,
# maximum transition 1.0 ns on every net). Its standard-cell power on the
# base's workload is held to 95 mW, 15% below the base's 112.2 mW. Its die
# follows from its own routed cells at 55%, as for the base.

kind  = "block"
kit   = "sky130hd"
cells = 140000                      # ceiling, twice the 70,000 cells placed at five lanes

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"                  # signals; met5 carries supply only

# The activity is the workload run's in func at the typical corner, from
# the start of the run to the end of its idle tail. The base's 112.2 mW was
# read over the whole run, which is 0.3 us longer.
[power]
mode     = "func"
corner   = "tt_025C_1v80"
workload = "test=workload"
from_ns  = 0.0
to_ns    = "idle_end_ns"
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
# Power
# ----------------------------------------------------------------------------

# The base's standard cells take 112.2 mW on this workload. The SRAM share
# rests on a typical-only view and the 4 mW above, so it is left out.

[[goal]]
figure = "cell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 95

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# A die of about 1,762 x 2,636 um holds the revision's routed standard-cell
# area (814,567 um2 with taps) at 54.1% of the core less each SRAM and its
# 10 um halo. The bounds lie about one point of utilization either side
# of 55%.

[[goal]]
figure = "die_area_um2"
min    = 4590000
max    = 4650000
