# Top level flow settings

export DTL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
DTL_ABSTRACTS ?= $(DTL_ROOT)/build/flow/abstracts

export DESIGN_NAME = dtl_top
export PLATFORM = asap7

# Synthesis, with the partitions as black boxes from their views
export VERILOG_FILES = $(DTL_ROOT)/rtl/dtl_pkg.sv \
  $(filter-out %/dtl_pkg.sv,$(wildcard $(DTL_ROOT)/rtl/dtl_*.sv)) \
  $(wildcard $(DTL_ROOT)/rtl/top/*.sv)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(DTL_ROOT)/flow/constraints/dtl_top.func.sdc
# The layout is closed at the 1,250 MHz grade's 800 ps and signed off in both
# grades. ORFS cannot read the period from an SDC that computes it.
export DTL_GRADE = 1250
export ABC_CLOCK_PERIOD_IN_PS = 800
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
# The typical corner is loaded only by the hold repair on the routed top
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(DTL_ABSTRACTS)/dtl_lane_typ.lib $(DTL_ABSTRACTS)/dtl_decode_typ.lib
export DTL_CONSTRAINTS = $(DTL_ROOT)/flow/constraints
export SCAN_ENABLE_FREE = 1
export LAYER_PARASITICS_FILE = $(DTL_ROOT)/flow/scripts/top_setrc.tcl

# Floorplan: the lane row over a channel over the decode partition, between
# two port strips along the north and south edges, 3:2 wide, with the width
# rounded up to whole sites and M5 tracks (0.432 um). The strips hold the
# buffers of the ports that lead to partition pins, 20 rows each, of which the
# rows' halo around the partitions leaves 12. The sizes are read from the
# partition views, so the die follows the partitions.
export DTL_LANE_CHANNEL = 2.16
export DTL_DECODE_CHANNEL = 8.64
export DTL_PORT_STRIP = 5.4
export DIE_AREA := $(shell awk -v channel=$(DTL_DECODE_CHANNEL) -v strip=$(DTL_PORT_STRIP) \
  '/^ *SIZE/ {height += $$4} END {height += channel + 2 * strip; step = 0.432; \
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
export POST_GLOBAL_PLACE_TCL = $(DTL_ROOT)/flow/scripts/global_place_post.tcl
# Spare clusters on a grid of columns and rows over the core, kept clear of
# the core edge and the macros (row halo and a micron) by the given microns
# ("Perpignan-DTL physical plan", Spare cells)
export DTL_SPARE_GRID = 6 4
export DTL_SPARE_EDGE = 6.5
export DTL_SPARE_LOGIC_RADIUS = 10
export DTL_SPARE_HALO = 3.2
export DTL_SPARE_CLOCK = core_clk
# The top's spare flops come off the clock net before the tree and get leaves
# of their own after it, each a DTL_SPARE_CLOCK_BUFFER beside the leaf buffer
# of the nearest register, DTL_SPARE_CFG_FLOPS of them on cfg_clk by the
# register block
export DTL_SPARE_FLOPS_AFTER_TREE = 1
export DTL_SPARE_CFG_FLOPS = 2
export DTL_SPARE_CLOCK_BUFFER = BUFx4f_ASAP7_75t_SL

# Clock tree. The stock tree builder builds the tree of the top's own
# registers, and the hook then balances its clock gates' branches under each
# of its roots, and feeds each root, the divider's clock gate and each
# partition's clock pin through buffer lines and delay stages, so that every
# register leaf arrives DTL_CLOCK_TARGET ps after the core_clk port at the slow
# corner and DTL_CLOCK_TARGET_FAST ps at the fast one. The fast target is
# where lane 3's line, the longest, arrives with no delay stage; where the
# latest group arrives later than a target without delay stages, the hook
# takes that arrival as the target.
# DTL_CLOCK_FEED is the line's buffer and its spacing in um, and
# DTL_CLOCK_TOLERANCE how far from a target a group may arrive before the
# hook warns. Timing repair follows in the hook.
export CTS_BUF_LIST = BUFx16f_ASAP7_75t_SL
# The link stages stand thinly along the 370 um channel, and with the
# builder's own clusters one leaf drove registers 200 um apart at 183 ps of
# clock slew (run top-route-2). Smaller clusters left 120 um (run
# top-route-3), so the hook splits a leaf whose loads lie further apart than
# DTL_CLOCK_LEAF_REACH um.
export CTS_CLUSTER_DIAMETER = 20
# Leaves of 16 to 24 registers over 50 um reached 67 ps of clock slew at TT,
# against sign-off's 60 ps (run top-route-8)
export CTS_CLUSTER_SIZE = 12
export CTS_BUF_DISTANCE = 40
# At 30 um the split also cut the tree's upper nets, and flat skew rose to
# 108.6 ps (run top-route-10)
export DTL_CLOCK_LEAF_REACH = 40
# A last-level leaf of more than CTS_CLUSTER_SIZE registers over more than
# this half perimeter, in um, is split into equal runs. Compact leaves of 13
# to 16 gated link and cfg_clk registers lie within 12 um; the four leaves of
# 16 to 24 top registers over 18 to 40 um arrived late (run top-route-9).
export DTL_CLOCK_LEAF_SPAN = 15
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(DTL_ROOT)/flow/scripts/cts_pre.tcl
# Layer on which the tree, the clock hook and the cfg_clk hold sessions
# estimate the clock wires
export DTL_CLOCK_WIRE_LAYER = M5
export POST_CTS_TCL = $(DTL_ROOT)/flow/scripts/top_cts_post.tcl
export DTL_CLOCK_TARGET = 450
export DTL_CLOCK_TARGET_FAST = 295
export DTL_CLOCK_FEED = BUFx16f_ASAP7_75t_L 40
export DTL_CLOCK_DELAY_CELLS = BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL
export DTL_CLOCK_TOLERANCE = 20
export DTL_CLOCK_INSERTION = 410 490
export HOLD_SLACK_MARGIN = 15
# Flat timing counts each port budget from the mean over the whole design and
# derates the clock paths that the top's own sign-off shares, about 35 ps
# more than the top's own sign-off sees on its port paths
export SETUP_SLACK_MARGIN = 40

# Hold of the paths to and from the cfg_clk registers is repaired with one
# corner loaded at a time, slow then fast, after the tree (top_hold.tcl). With both corners loaded, cfg_clk takes the slow latency up to the
# divider at the fast corner as well, which shows about 300 ps of false hold
# misses on paths into cfg_clk registers and hides real ones out of them.
export DTL_HOLD_APART = cfg_clk
export SKIP_INCREMENTAL_REPAIR = 1
# Hold margin of the repair sessions on the routed top with one corner each
# (top_route_repair.tcl). The sessions once read hold up to 10.3 ps better
# than sign-off (runs make-signoff-5 and -6), because they took the port
# budgets' reference register before reading the wires; they now read the
# constraints after the extracted wires, as sign-off does, and read the axi
# inputs' FF hold at +0.3 ps where sign-off read +0.27 ps (run top-route-17).
# A session of one corner cannot see setup at another (at 15 ps the fast
# session padded an axi input with a 107 ps delay cell, run top-route-16),
# so the margin stays small: 5 ps, for the wires that a repair routes again.
export DTL_ROUTED_HOLD_MARGIN = 5

# Routing: slew, setup and hold repair on global routing in a hook of its
# own. The slew margin keeps the long fill links to the four lanes under the
# 200 ps limit after routing, where the estimate came out 77 ps short.
export POST_GLOBAL_ROUTE_TCL = $(DTL_ROOT)/flow/scripts/top_grt_post.tcl
export SLEW_MARGIN = 20
# Longest net without a repeater, in um: 200 ps of slew less the margin above,
# for a BUFx2 driving M2 ("Perpignan-DTL physical plan", Top nets)
export DTL_MAX_WIRE_LENGTH = 100

# Routing and GDS, with the routed partitions' layouts merged in. The SRAMs
# inside them have only empty layouts in this kit.
export ADDITIONAL_GDS = $(DTL_ROOT)/build/flow/dtl_lane/results/asap7/dtl_lane/base/6_final.gds \
  $(DTL_ROOT)/build/flow/dtl_decode/results/asap7/dtl_decode/base/6_final.gds
export GDS_ALLOW_EMPTY = fake.*
