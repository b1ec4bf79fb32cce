# Perpignan-DTL top level, 1,250 MHz speed grade: limits from the specification
# The same layout as the 1,125 MHz grade (dtl_top.limits.toml), timed and measured at 800 ps.
# The port delays are the specification's, unchanged: the neighbours' paths to
# the ports do not shrink with this grade's clock.
kind = "block"
kit = "asap7"

# planned size of the top's own logic 10,000 cells; ceiling at twice the estimate
cells = 20000

# functional mode at 1,250 MHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.030]

# divided by two, synchronous
[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.600
uncertainty_ns = [0.008, 0.030]

# scan shift at 100 MHz, with the divider's clock gate held open
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# depth/stencil ports, one set per lane
[[timing.port]]
name = "ds_*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

# tile scheduler
[[timing.port]]
name = "ts_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# AXI4 read master
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.480]

# cfg_clk phase on core_clk, as in the 1,125 MHz grade
[[timing.port]]
name = "cfg_phase"
modes = ["func"]
output_ns = [0.0, 0.400]

# AXI4-Lite slave on cfg_clk
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.800]
output_ns = [0.0, 0.800]

# half of the 2% static drop; each partition holds the other half
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# throughput: a plane-mask tile in 32 cycles at 8 pixels a lane, within 3%
[[goal]]
figure = "bench_lane_pixels"
min = 4
max = 8

[[goal]]
figure = "plane_tile_pixel_cycles"
value = "bench_plane_tile_cycles * bench_lane_pixels"
max = 264

[[goal]]
figure = "bench_ds_read_latency"
max = 5

# the outline of the 1,125 MHz grade: 369.792 x 246.51 um (1.50:1)
[[goal]]
figure = "die_area_um2"
max = 91200

# the 1,125 MHz grade's goal of 188.0 mW at the same energy a cycle (188.0 x 889 / 800 = 208.9)
[[goal]]
figure = "power_mw"
max = 208.8
