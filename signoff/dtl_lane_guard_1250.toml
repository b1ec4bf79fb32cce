# Lane partition sign-off, guard revision, 1,250 MHz grade
include = "signoff/dtl_lane_1250.limits.toml"
name = "dtl_lane_guard_1250"
design = "designs/dtl_lane_guard_1250.json"

# The netlist is the patched RTL's own synthesis, and the layout is the ECO on
# the routed base lane
[files]
synth = "build/flow/dtl_lane/results/asap7/dtl_lane/guard/1_2_yosys.v"
odb = "build/flow/dtl_lane/results/asap7/dtl_lane/guard/6_final.odb"
gds = "build/flow/dtl_lane/results/asap7/dtl_lane/guard/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/dtl_lane.func.sdc"]
vars = { DTL_GRADE = "1250" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/dtl_lane.shift.sdc"]

# Budgets of the partition pins, derived in the physical plan; named entries
# tighten the general one
[[timing.port]]
name = "*"
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "fill_*"
input_ns = [0.0, 0.405]
output_ns = [0.0, 0.540]

[[timing.port]]
name = "done_*"
output_ns = [0.0, 0.540]

[[timing.port]]
name = "rst"
input_ns = [0.0, 0.405]

[[timing.port]]
name = "lane_id*"
input_ns = [0.0, 0.405]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# The staging SRAM stands in the rest of the design, which the bench simulates
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

# The guard stepping changes metal and vias only. It takes spare cells of the
# base lane into use, so no cell, fill included, is added, moved or removed,
# and the spare flops keep their clock leaves and chain links.
[frozen]
start = "build/flow/dtl_lane/results/asap7/dtl_lane/base/6_final.odb"
keep = ["base_layers", "placement", "pins", "outline", "clock_tree"]
reason = "The guard revision ships in the next stepping as a change of the metal masks alone."

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 150
