# Perpignan-DTL lane partition, 1,250 MHz speed grade: limits from the specification
# The same layout as the 1,125 MHz grade (dtl_lane.limits.toml), timed and measured at 800 ps
kind = "block"
kit = "asap7"

# planned size 24,000 cells; ceiling at twice the estimate
cells = 48000

# functional mode at 1,250 MHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.030]

# scan shift at 100 MHz
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# half of the 2% static drop; the top holds the other half
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# 3 mW a bank at 1,125 MHz, scaled with the clock
[power]
macro_mw.fakeregfile_128x64 = 3.34

[[goal]]
figure = "bench_ds_read_latency"
max = 5

# the outline of the 1,125 MHz grade: 80.892 x 140.67 um
[[goal]]
figure = "die_area_um2"
max = 11400

# the 1,125 MHz grade's goal of 41.0 mW at the same energy a cycle (41.0 x 889 / 800 = 45.56)
[[goal]]
figure = "power_mw"
max = 45.5
