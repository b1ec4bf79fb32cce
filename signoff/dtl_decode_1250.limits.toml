# Perpignan-DTL decode partition, 1,250 MHz speed grade: limits from the specification
# The same layout as the 1,125 MHz grade (dtl_decode.limits.toml), timed and measured at 800 ps
kind = "block"
kit = "asap7"

# planned size 18,000 cells; ceiling at twice the estimate
cells = 36000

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

# 6 mW a staging SRAM at 1,125 MHz, scaled with the clock
[power]
macro_mw.fakeram_256x128 = 6.67

# the outline of the 1,125 MHz grade: 116.262 x 86.40 um
[[goal]]
figure = "die_area_um2"
max = 10060

# the 1,125 MHz grade's goal of 21.5 mW at the same energy a cycle (21.5 x 889 / 800 = 23.89)
[[goal]]
figure = "power_mw"
max = 23.8
