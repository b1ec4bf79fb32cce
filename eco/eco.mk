# Guard revision of the lane by ECO

ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= $(ECO_ROOT)/build/flow
ECO_WORK := $(ECO_ROOT)/build/eco/lane-guard
ECO_CONFIG := $(ECO_ROOT)/flow/dtl_lane/config.mk

# The patched RTL, the routed base lane that the ECO starts from and the
# guard lane's own ORFS variant
GUARD_RTL ?= $(ECO_ROOT)/build/eco/guard/rtl
GUARD_BASE ?= $(FLOW_BUILD)/dtl_lane/results/asap7/dtl_lane/base
GUARD_VARIANT := guard
GUARD_RESULTS := $(FLOW_BUILD)/dtl_lane/results/asap7/dtl_lane/$(GUARD_VARIANT)
GUARD_ABSTRACTS := $(FLOW_BUILD)/abstracts-guard

# The patched sources, picked as the base lane's config picks rtl/. They are
# read from a copy that changes only with their content, so that a fresh
# patched tree does not restart synthesis by its timestamps alone.
GUARD_SOURCES = $(ECO_WORK)/rtl/dtl_pkg.sv \
  $(filter-out %/dtl_pkg.sv,$(wildcard $(ECO_WORK)/rtl/dtl_*.sv)) \
  $(wildcard $(ECO_WORK)/rtl/lane/*.sv)

guard_orfs = $(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(ECO_CONFIG) WORK_HOME=$(FLOW_BUILD)/dtl_lane FLOW_VARIANT=$(GUARD_VARIANT) \
  NUM_CORES=4 DONT_USE_CELLS='$(FLOW_DONT_USE)' $(1)

GUARD_OUTPUTS := $(addprefix $(GUARD_RESULTS)/6_final.,odb v def spef sdc)
GUARD_VIEWS := $(GUARD_ABSTRACTS)/dtl_lane.lef $(foreach corner,slow typ fast,$(GUARD_ABSTRACTS)/dtl_lane_$(corner).lib)

.PHONY: lane-guard guard-synth guard-layout abstracts-guard

lane-guard: guard-rtl
	@mkdir -p $(ECO_WORK)/rtl
	rsync -rc --delete $(GUARD_RTL)/ $(ECO_WORK)/rtl/
	@$(MAKE) --no-print-directory guard-synth
	@$(MAKE) --no-print-directory guard-layout

# Synthesis with the base lane's settings, restarted when they change
$(ECO_WORK)/synth.settings: FORCE
	$(call flow_settings,$@,$(ECO_CONFIG),$(FLOW_SETTINGS_synth),$(FLOW_DONT_USE))

$(ECO_WORK)/synth: $(ECO_WORK)/synth.settings
	rm -f $(GUARD_RESULTS)/1_1_yosys_canonicalize.rtlil
	touch $@

guard-synth: $(ECO_WORK)/synth
	$(call guard_orfs,VERILOG_FILES='$(GUARD_SOURCES)' synth)

# Setup slack at SS and hold slack at FF in ps that a new cell's input keeps
# where the ECO takes it from a buffered copy, for the wires that routing
# adds to the placement's estimate
GUARD_TAP_SETUP := 20
GUARD_TAP_HOLD := 10

# ECO on the routed base lane, then its GDS by the flow's own merge
$(GUARD_OUTPUTS) &: $(GUARD_RESULTS)/1_synth.odb $(GUARD_RESULTS)/1_2_yosys.v \
    $(GUARD_BASE)/1_synth.odb $(addprefix $(GUARD_BASE)/6_final.,odb sdc spef) \
    $(GUARD_BASE)/6_final.def $(ECO_ROOT)/eco/guard_eco.tcl $(ECO_ROOT)/eco/guard_extract.tcl \
    $(ECO_ROOT)/scripts/eco_layers.py
	rm -f $(GUARD_OUTPUTS)
	$(call guard_orfs,run RUN_SCRIPT=$(ECO_ROOT)/eco/guard_eco.tcl RUN_LOG_NAME_STEM=6_eco \
	  ECO_BASE=$(GUARD_BASE) DTL_ECO_TAP_SETUP=$(GUARD_TAP_SETUP) DTL_ECO_TAP_HOLD=$(GUARD_TAP_HOLD))
	python3 $(ECO_ROOT)/scripts/eco_layers.py $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  $(GUARD_BASE)/6_final.def $(GUARD_RESULTS)/6_final.def \
	  $(FLOW_BUILD)/dtl_lane/reports/asap7/dtl_lane/$(GUARD_VARIANT)/6_eco_layers.txt

$(GUARD_RESULTS)/6_final.gds: $(GUARD_RESULTS)/6_final.def
	$(call guard_orfs,do-gds)

guard-layout: $(GUARD_OUTPUTS) $(GUARD_RESULTS)/6_final.gds

# Timing views of the guard lane, one OpenROAD session a corner as for the base
$(GUARD_VIEWS) &: $(GUARD_RESULTS)/6_final.odb $(GUARD_RESULTS)/6_final.sdc \
    $(GUARD_RESULTS)/6_final.spef $(ECO_ROOT)/flow/scripts/top_abstract.tcl
	@mkdir -p $(GUARD_ABSTRACTS)
	@for corner in slow typ fast; do \
	  echo "== dtl_lane guard $$corner views"; \
	  $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(ECO_CONFIG) WORK_HOME=$(GUARD_ABSTRACTS)/work NUM_CORES=4 run \
	    RUN_SCRIPT=$(ECO_ROOT)/flow/scripts/top_abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    ABSTRACT_ODB=$(GUARD_RESULTS)/6_final.odb ABSTRACT_SDC=$(GUARD_RESULTS)/6_final.sdc \
	    ABSTRACT_DIR=$(GUARD_ABSTRACTS) TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
	    ABSTRACT_CORNER=$$corner ABSTRACT_WRITE_LEF=$$([ $$corner = slow ] && echo 1 || echo 0) || exit 1; \
	done

abstracts-guard: $(GUARD_VIEWS)
