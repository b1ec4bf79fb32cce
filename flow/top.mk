# Top level flow targets

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
TOP_WORK := $(TOP_ROOT)/build/flow/dtl_top
TOP_ABSTRACTS := $(TOP_ROOT)/build/flow/abstracts
TOP_CONFIG := $(TOP_ROOT)/flow/dtl_top/config.mk

# The platform overwrites DONT_USE_CELLS, so DFFHQx4 (no scan twin) is added here
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
TOP_ORFS = $(MAKE) -j 1 -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) \
  NUM_CORES=4 DONT_USE_CELLS='$(TOP_DONT_USE)'

# Routed partitions that the views are written from
LANE_CONFIG ?= $(TOP_ROOT)/flow/dtl_lane/config.mk
DECODE_CONFIG ?= $(TOP_ROOT)/flow/dtl_decode/config.mk
LANE_WORK ?= $(TOP_ROOT)/build/flow/dtl_lane
DECODE_WORK ?= $(TOP_ROOT)/build/flow/dtl_decode
LANE_STAGE ?= 6_final
DECODE_STAGE ?= 6_final
LANE_RESULTS = $(LANE_WORK)/results/asap7/dtl_lane/base
DECODE_RESULTS = $(DECODE_WORK)/results/asap7/dtl_decode/base

TOP_VIEWS := $(foreach partition,dtl_lane dtl_decode, \
  $(TOP_ABSTRACTS)/$(partition).lef $(foreach corner,slow typ fast,$(TOP_ABSTRACTS)/$(partition)_$(corner).lib))

.PHONY: abstracts top-synth top-floorplan top-place top-report top-repair top-sdc top-cts top-route top-route-repair top-final

# Partition views, one OpenROAD session for each corner. The partitions time
# only slow and fast, so the typical libraries for sign-off's power are named here.
# $(1) partition, $(2) its config, $(3) results folder, $(4) stage
define TOP_ABSTRACT_RULE
$(TOP_ABSTRACTS)/$(1).lef $(foreach corner,slow typ fast,$(TOP_ABSTRACTS)/$(1)_$(corner).lib) &: $(3)/$(4).odb $(3)/$(4).sdc $(TOP_ROOT)/flow/scripts/top_abstract.tcl
	@mkdir -p $(TOP_ABSTRACTS)
	@for corner in slow typ fast; do \
	  echo "== $(1) $$$$corner views from $(4)"; \
	  $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(2) WORK_HOME=$(TOP_ABSTRACTS)/work NUM_CORES=4 run \
	    RUN_SCRIPT=$(TOP_ROOT)/flow/scripts/top_abstract.tcl RUN_LOG_NAME_STEM=abstract_$$$$corner \
	    ABSTRACT_ODB=$(3)/$(4).odb ABSTRACT_SDC=$(3)/$(4).sdc ABSTRACT_DIR=$(TOP_ABSTRACTS) \
	    TYP_LIB_FILES='$$$$(TC_NLDM_LIB_FILES) $$$$(ADDITIONAL_LIBS)' \
	    ABSTRACT_CORNER=$$$$corner ABSTRACT_WRITE_LEF=$$$$([ $$$$corner = slow ] && echo 1 || echo 0) || exit 1; \
	done
endef

$(eval $(call TOP_ABSTRACT_RULE,dtl_lane,$(LANE_CONFIG),$(LANE_RESULTS),$(LANE_STAGE)))
$(eval $(call TOP_ABSTRACT_RULE,dtl_decode,$(DECODE_CONFIG),$(DECODE_RESULTS),$(DECODE_STAGE)))

abstracts: $(TOP_VIEWS)

# Each stage runs afresh, since ORFS tracks neither the settings nor the hook
# scripts. Synthesis treats the partitions as black boxes from their views.
top-synth: $(TOP_VIEWS)
	$(TOP_ORFS) clean_synth synth

# Floorplan: scan flops, partitions, pins, taps and power grid
top-floorplan: top-synth
	$(TOP_ORFS) do-floorplan

# Global and detailed placement, then the top's own report
top_report = $(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/scripts/top_report.tcl \
  RUN_LOG_NAME_STEM=$(1)_top_report TOP_REPORT_STAGE=$(1)

top-place: top-floorplan
	$(TOP_ORFS) do-place
	$(call top_report,3_place)

top-report:
	$(call top_report,3_place)

# Timing repair on the placed top, as ORFS offers it after placement
top-repair:
	$(TOP_ORFS) do-3_6_place_repair_timing
	$(call top_report,3_6_place_repair_timing)

# Both modes' constraints on the synthesized netlist, with nothing unmatched
top-sdc:
	@for mode in func shift; do \
	  echo "== top constraints, $$mode mode"; \
	  $(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/scripts/top_sdc.tcl RUN_LOG_NAME_STEM=1_top_sdc_$$mode \
	    TOP_SDC_MODE=$$mode || exit 1; \
	done

# Clock tree with repair, routing with fill, then the final database and a GDS
# with the partitions' own GDS merged in.
# The tree's hook repairs setup, and hold but on the cfg_clk paths, which are
# repaired in sessions with one corner each (DTL_HOLD_APART in the config)
top-cts:
	$(TOP_ORFS) do-4_1_cts
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/scripts/top_hold.tcl RUN_LOG_NAME_STEM=4_1_hold_slow CORNERS=slow
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/scripts/top_hold.tcl RUN_LOG_NAME_STEM=4_1_hold_fast CORNERS=fast
	$(TOP_ORFS) do-4_cts

# Routing, then a repair of the last misses on the routed database in a
# session of its own, which writes 5_route.odb again from 5_3_fillcell.odb
top-route:
	$(TOP_ORFS) do-route
	$(MAKE) --no-print-directory top-route-repair

# The repair runs with both corners on the filled database, then with the
# typical, the slow and the fast corner alone on its result, for the hold of
# every path. The typical session comes first, since a repair routes every net
# again, and the two others then judge the final wires.
top-route-repair:
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/scripts/top_route_repair.tcl RUN_LOG_NAME_STEM=5_4_route_repair \
	  DTL_REPAIR_INPUT=5_3_fillcell
	@for corner in typ slow fast; do \
	  $(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/scripts/top_route_repair.tcl RUN_LOG_NAME_STEM=5_4_route_repair_$$corner \
	    DTL_REPAIR_INPUT=5_route CORNERS=$$corner || exit 1; \
	done

top-final:
	$(TOP_ORFS) do-finish
	$(TOP_ORFS) do-gds
