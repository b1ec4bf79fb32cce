# Perpignan-DTL lane partition: limits from the specification
kind = "block"
kit = "asap7"

# planned size 24,000 cells; ceiling at twice the estimate
cells = 48000

# functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.889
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

[power]
macro_mw.fakeregfile_128x64 = 3.0

[[goal]]
figure = "bench_ds_read_latency"
max = 5

# outline at RTL freeze: 80.892 x 140.67 um, the core sized for 46% utilization routed
[[goal]]
figure = "die_area_um2"
max = 11400

# power on the sustained workload after recovery, at least 20% below release 1.0 (52.45 mW)
[[goal]]
figure = "power_mw"
max = 41.0
