# Lane partition flow settings

export DTL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)

export DESIGN_NAME = dtl_lane
export PLATFORM = asap7

# Synthesis
export VERILOG_FILES = $(DTL_ROOT)/rtl/dtl_pkg.sv \
  $(filter-out %/dtl_pkg.sv,$(wildcard $(DTL_ROOT)/rtl/dtl_*.sv)) \
  $(wildcard $(DTL_ROOT)/rtl/lane/*.sv)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(DTL_ROOT)/flow/constraints/dtl_lane.func.sdc
# The layout is closed at the 1,250 MHz grade's 800 ps and signed off in both
# grades. ORFS cannot read the period from an SDC that computes it.
export DTL_GRADE = 1250
export ABC_CLOCK_PERIOD_IN_PS = 800
# Setup margin in ps on the clock gate enables, which the guard ECO spends
export DTL_GATE_ENABLE_MARGIN = 40
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0

# Timing corners, slow for setup and fast for hold, with the SRAM's typical view in both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export DTL_CONSTRAINTS = $(DTL_ROOT)/flow/constraints
export SCAN_ENABLE_FREE = 1

# Floorplan
export DIE_AREA = 0 0 80.892 140.67
export CORE_AREA = 1.08 1.08 79.812 139.59
export MAX_ROUTING_LAYER = M5
# Pins by interface, as edge, span and port patterns. The span is the whole edge
# (full) or the part between the SRAM columns (inner), since no horizontal layer
# is free over an SRAM.
export DTL_PIN_PLAN = north inner {ds_*} south full {fill_* done_* rst lane_id* scan_* core_clk}
export IO_CONSTRAINTS = $(DTL_ROOT)/flow/scripts/pins.tcl
export DTL_SCAN_EXCLUDE = *u_*reset_sync*
export POST_FLOORPLAN_TCL = $(DTL_ROOT)/flow/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(DTL_ROOT)/flow/scripts/macros.tcl

# The keep-out around the SRAMs is the row halo. The macro placer only meets
# SRAMs that are already fixed, and with a halo of its own it would find the
# 84 um staging SRAMs taller than the decode core and stop (MPL-0006).
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MACRO_PLACE_HALO = 0 0
export PDN_TCL = $(DTL_ROOT)/flow/scripts/pdn.tcl

# Utilization band of the placed database in percent, which is the routed target
# less the growth that the clock tree, hold buffers and timing repair still bring
export DTL_UTILIZATION_BAND = 36 47

# Placement. The resizer fixes slew to 15% under the 200 ps limit at placement
# and at global routing, since a routed flop output of run make-signoff-6
# reached 213 ps where the estimate had met the limit.
export PLACE_DENSITY = 0.60
export SLEW_MARGIN = 15
export POST_GLOBAL_PLACE_TCL = $(DTL_ROOT)/flow/scripts/global_place_post.tcl
# Spare clusters on a grid of columns and rows over the core, kept clear of
# the core edge and the macros (row halo and a micron) by the given microns
# ("Perpignan-DTL physical plan", Spare cells)
export DTL_SPARE_GRID = 3 5
export DTL_SPARE_EDGE = 2.0
export DTL_SPARE_HALO = 3.0
export DTL_SPARE_CLOCK = core_clk
export POST_RESIZE_TCL = $(DTL_ROOT)/flow/scripts/supply_connect.tcl

# Clock tree, with its timing repair in the hook. SLVT buffers bring the
# insertion delay into the DTL_CLOCK_INSERTION window (ps at the slow corner),
# where LVT ones gave 276 ps.
export CTS_BUF_LIST = BUFx16f_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(DTL_ROOT)/flow/scripts/cts_pre.tcl
export POST_CTS_TCL = $(DTL_ROOT)/flow/scripts/cts_post.tcl
export DTL_CLOCK_INSERTION = 180 260
export DTL_SRAM_CLOCK_LEVEL = 3
# The lane's hold repair needs more buffers than the resizer's default cap
# (RSZ-0060 at 5,109, with the SRAM clocks behind their gates)
export DTL_HOLD_BUFFER_PERCENT = 40
# Detailed routing took 6 ps of the hold margin, and flat timing at the top
# reads hold inside a block a few ps worse
export HOLD_SLACK_MARGIN = 15
# Hold margin at the partition pins in the flow, in ps, on top of the above
# ("Perpignan-DTL physical plan", Budgets)
export DTL_PORT_HOLD_MARGIN = 20

# Utilization of the routed database that the core was sized for, in percent
export DTL_UTILIZATION_TARGET = 46

# GDS. The SRAM models have no layout.
export GDS_ALLOW_EMPTY = fake.*
