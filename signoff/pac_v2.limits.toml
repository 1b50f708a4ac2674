# ============================================================================
# pac_v2.limits.toml : Hearst-PAC version 2 full-layer sign-off targets
# ============================================================================

# Version 2 in full layers is the low-power design with the metal change's
# function (STATUS.REJECTED, ID version 0x02) and spare cells, for the next
# full-layer tape-out. Its clocks, port delays, pin edges, pin order and
# guard band are the low-power revision's. Its power and cell area are
# recovered from its first closure, and its die follows from its own routed
# cells, spares included, at 55%.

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

# The base's standard cells take 112.2 mW on this workload, and the first
# closure of version 2 took 87.45 mW. The SRAM share rests on a typical-only
# view and the 4 mW above, so it is left out.

[[goal]]
figure = "cell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 86.0

# ----------------------------------------------------------------------------
# Area
# ----------------------------------------------------------------------------

# The first closure placed 791,163 um2 of standard cells, spares included.

[[goal]]
figure = "cell_area_um2"
max    = 786000

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# An upright 3:2 die of about 1,756 x 2,626 um holds about 810,000 um2 of
# routed cells, taps and spares at 55% of the core less each SRAM and its
# 10 um halo. The bounds allow about one point of utilization either side
# and a deeper recovery of the cells.

[[goal]]
figure = "die_area_um2"
min    = 4550000
max    = 4640000

[[goal]]
figure = "die_aspect_ratio"
value  = "die_height_um / die_width_um"
min    = 1.48
max    = 1.52
