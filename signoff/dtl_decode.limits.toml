# Perpignan-DTL decode partition: limits from the specification
kind = "block"
kit = "asap7"

# planned size 18,000 cells; ceiling at twice the estimate
cells = 36000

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
macro_mw.fakeram_256x128 = 6.0

# outline at RTL freeze: 116.262 x 86.40 um, the core sized for 52% utilization routed
[[goal]]
figure = "die_area_um2"
max = 10060

# power on the sustained workload after recovery, below release 1.0 (24.23 mW)
[[goal]]
figure = "power_mw"
max = 21.5
