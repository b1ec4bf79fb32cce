# Lane partition sign-off, 1,250 MHz grade
include = "signoff/dtl_lane_1250.limits.toml"
design = "designs/dtl_lane_1250.json"

[files]
synth = "build/flow/dtl_lane/results/asap7/dtl_lane/base/1_2_yosys.v"
odb = "build/flow/dtl_lane/results/asap7/dtl_lane/base/6_final.odb"
gds = "build/flow/dtl_lane/results/asap7/dtl_lane/base/6_final.gds"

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
