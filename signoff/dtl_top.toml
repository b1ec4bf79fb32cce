# Top level sign-off
include = "signoff/dtl_top.limits.toml"
design = "design.json"

[files]
synth = "build/flow/dtl_top/results/asap7/dtl_top/base/1_2_yosys.v"
odb = "build/flow/dtl_top/results/asap7/dtl_top/base/6_final.odb"
gds = "build/flow/dtl_top/results/asap7/dtl_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/dtl_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/dtl_top.shift.sdc"]

# Budgets of the ports that the specification leaves to the design: scan in
# both modes, the functional interfaces at the locked values in shift mode,
# and the asynchronous resets, which only a maximum delay bounds
[[timing.port]]
name = "scan_enable"
modes = ["func"]
input_ns = [0.0, 0.100]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "ds_*"
modes = ["shift"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name = "ts_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.480]

[[timing.port]]
name = "cfg_phase"
modes = ["shift"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 0.800]
output_ns = [0.0, 0.800]

[[timing.port]]
name = "*_rst_n"
input_ns = [0.0, 0.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[macro]]
name = "dtl_lane"
# This grade's own run of the partition judges its GDS and gives its power,
# since the 1,250 MHz run of the same GDS lies under build/signoff as well
report = "build/signoff/dtl_lane/report.json"
lef = "build/flow/abstracts/dtl_lane.lef"
gds = "build/flow/dtl_lane/results/asap7/dtl_lane/base/6_final.gds"
lib = { slow = "build/flow/abstracts/dtl_lane_slow.lib", typical = "build/flow/abstracts/dtl_lane_typ.lib", fast = "build/flow/abstracts/dtl_lane_fast.lib" }

[[macro]]
name = "dtl_decode"
# This grade's own run of the partition judges its GDS and gives its power,
# since the 1,250 MHz run of the same GDS lies under build/signoff as well
report = "build/signoff/dtl_decode/report.json"
lef = "build/flow/abstracts/dtl_decode.lef"
gds = "build/flow/dtl_decode/results/asap7/dtl_decode/base/6_final.gds"
lib = { slow = "build/flow/abstracts/dtl_decode_slow.lib", typical = "build/flow/abstracts/dtl_decode_typ.lib", fast = "build/flow/abstracts/dtl_decode_fast.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

# Both resets are asynchronous at the pins and enter only their synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "cfg_rst_n"]
reason = "asynchronous reset inputs, synchronized on core_clk for assertion and release"

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# Register bits that the register map leaves out
[[allow]]
what = "constant_output"
names = ["cfg_rdata[16]", "cfg_rdata[17]", "cfg_rdata[19]", "cfg_rdata[21]", "cfg_rdata[23]", "cfg_rdata[24]", "cfg_rdata[25]", "cfg_rdata[27]", "cfg_rdata[28]", "cfg_rdata[29]", "cfg_rdata[31]"]
reason = "only the ID register (0x44544C31) drives read data bits 31 to 16, and these bits are 0 in it and unlisted in every other register (interface, Registers)"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[4]", "cfg_wdata[5]", "cfg_wdata[6]", "cfg_wdata[7]", "cfg_wdata[8]", "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]",
  "cfg_wstrb[1]", "cfg_wstrb[2]", "cfg_wstrb[3]"]
reason = "the writable fields are CTRL[0] and ERROR[3:0], so write data bits 31 to 4 and the strobes of bytes 1 to 3 are never read (interface, Registers)"
