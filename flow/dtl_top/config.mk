# Top level flow settings

DTL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
DTL_ABSTRACTS ?= $(DTL_ROOT)/build/flow/abstracts

export DESIGN_NAME = dtl_top
export PLATFORM = asap7

# Synthesis, with the partitions as black boxes from their views
export VERILOG_FILES = $(DTL_ROOT)/rtl/dtl_pkg.sv \
  $(filter-out %/dtl_pkg.sv,$(wildcard $(DTL_ROOT)/rtl/dtl_*.sv)) \
  $(wildcard $(DTL_ROOT)/rtl/top/*.sv)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(DTL_ROOT)/flow/constraints/dtl_top.func.sdc
export ADDITIONAL_LEFS = $(DTL_ABSTRACTS)/dtl_lane.lef $(DTL_ABSTRACTS)/dtl_decode.lef
export ADDITIONAL_LIBS = $(DTL_ABSTRACTS)/dtl_lane_slow.lib $(DTL_ABSTRACTS)/dtl_decode_slow.lib
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0

# Timing: slow corner for setup, fast for hold, each with its own partition views
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(DTL_ABSTRACTS)/dtl_lane_slow.lib $(DTL_ABSTRACTS)/dtl_decode_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(DTL_ABSTRACTS)/dtl_lane_fast.lib $(DTL_ABSTRACTS)/dtl_decode_fast.lib
export DTL_CONSTRAINTS = $(DTL_ROOT)/flow/constraints
export SCAN_ENABLE_FREE = 1
export LAYER_PARASITICS_FILE = $(DTL_ROOT)/flow/scripts/top_setrc.tcl

# Floorplan: the lane row over a channel over the decode partition, 3:2 wide,
# with the width rounded up to whole sites and M5 tracks (0.432 um). The sizes
# are read from the partition views, so the die follows the partitions.
export DTL_LANE_CHANNEL = 2.16
export DTL_DECODE_CHANNEL = 8.64
export DIE_AREA := $(shell awk -v channel=$(DTL_DECODE_CHANNEL) \
  '/^ *SIZE/ {height += $$4} END {height += channel; step = 0.432; \
  printf "0 0 %.3f %.3f", int(1.5 * height / step + 0.999) * step, height}' \
  $(DTL_ABSTRACTS)/dtl_lane.lef $(DTL_ABSTRACTS)/dtl_decode.lef)
export CORE_AREA := $(DIE_AREA)
export MAX_ROUTING_LAYER = M7
export DTL_SCAN_EXCLUDE = *u_*reset_sync*
export POST_FLOORPLAN_TCL = $(DTL_ROOT)/flow/scripts/top_floorplan.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export PDN_TCL = $(DTL_ROOT)/flow/scripts/top_pdn.tcl

# Placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(DTL_ROOT)/flow/scripts/scan_stitch.tcl

# Clock tree, built by the stock tree builder on the top's own registers and
# the partitions' clock pins, with hold repair at the flow's margin
export CTS_BUF_LIST = BUFx16f_ASAP7_75t_L
export HOLD_SLACK_MARGIN = 15

# Routing and GDS, with the routed partitions' layouts merged in. The SRAMs
# inside them have only empty layouts in this kit.
export ADDITIONAL_GDS = $(DTL_ROOT)/build/flow/dtl_lane/results/asap7/dtl_lane/base/6_final.gds \
  $(DTL_ROOT)/build/flow/dtl_decode/results/asap7/dtl_decode/base/6_final.gds
export GDS_ALLOW_EMPTY = fake.*
