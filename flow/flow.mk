# Partition flow targets

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= $(FLOW_ROOT)/build/flow

# Four threads a level, so that the two levels can run side by side
FLOW_CORES := 4

# The platform sets DONT_USE_CELLS itself, so the list goes on make's command
# line. DFFHQx4 has no scan twin, and ICG and SDF cells come only from the RTL
# and from the scan swap.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Run ORFS targets for a level: $(call flow_orfs,LEVEL,TARGETS). ORFS runs
# its steps one at a time, because under make -j it stops on a fresh build
# (no rule for 2_1_floorplan.sdc, which only the floorplan step writes).
flow_orfs = $(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk WORK_HOME=$(FLOW_BUILD)/$(1) \
  NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)' $(2)

flow_results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base

# Settings of each stage, by name in the level's config.mk. ORFS tracks the RTL,
# the SDC_FILE and the floorplan hooks that it names as inputs. The stamps below
# restart a level at the first stage whose other settings or hooks changed.
FLOW_SETTINGS_synth := DESIGN_NAME|DTL_GRADE|VERILOG_FILES|SYNTH_.*|ADDITIONAL_.*|CORNER|ASAP7_USE_VT|ADDER_MAP_FILE|ABC_.*
FLOW_SETTINGS_floorplan := CORNERS|DTL_GATE_ENABLE_MARGIN|.*_LIB_FILES|DTL_PIN_PLAN|DTL_SCAN_EXCLUDE|DTL_CONSTRAINTS|SCAN_ENABLE_FREE|DIE_AREA|CORE_AREA|.*ROUTING_LAYER|.*FLOORPLAN.*|MACRO_.*
FLOW_SETTINGS_place := PLACE_.*|GPL_.*|DTL_SPARE_.*|SLEW_MARGIN|CAP_MARGIN|.*GLOBAL_PLACE.*|.*RESIZE.*|.*DETAIL_PLACE.*|CELL_PAD_.*
FLOW_SETTINGS_cts := CTS_.*|SKIP_CTS_REPAIR_TIMING|.*_CTS_TCL|HOLD_SLACK_MARGIN|SETUP_SLACK_MARGIN|DTL_PORT_HOLD_MARGIN|DTL_HOLD_BUFFER_PERCENT|DTL_SRAM_CLOCK_.*
FLOW_SETTINGS_route := .*GLOBAL_ROUTE.*|.*DETAIL_ROUTE.*|SKIP_INCREMENTAL_REPAIR|.*ANTENNA.*|FILL_CELLS
FLOW_SETTINGS_final := GDS_.*|.*FINAL_REPORT.*|USE_FILL

# Write a stage's settings, joined over continued lines, only when they change
define flow_settings
	@mkdir -p $(dir $(1))
	@awk '/\\$$/ {sub(/\\$$/, ""); line = line $$0; next} {print line $$0; line = ""}' $(2) \
	  | grep -E '^export ($(3)) ' > $(1).new; echo '$(4)' >> $(1).new
	@cmp -s $(1).new $(1) && rm $(1).new || mv $(1).new $(1)
endef

.PHONY: FORCE
FORCE:

# Targets of one level: $(call flow_level,LEVEL,SHORT)
define flow_level
$(2)_results := $(call flow_results,$(1))
$(2)_stamps := $(FLOW_BUILD)/$(1)/stamps
$(2)_config := $(FLOW_ROOT)/flow/$(1)/config.mk
$(2)_reports := $(FLOW_BUILD)/$(1)/reports/asap7/$(1)/base

$$($(2)_stamps)/%.settings: FORCE
	$$(call flow_settings,$$@,$$($(2)_config),$$(FLOW_SETTINGS_$$*),$$(FLOW_DONT_USE))

# Restart synthesis when its settings change
$$($(2)_stamps)/synth: $$($(2)_stamps)/synth.settings
	rm -f $$($(2)_results)/1_1_yosys_canonicalize.rtlil
	touch $$@

# Reread the constraints from the netlist on, when the shared part changes
$$($(2)_stamps)/constraints: $(FLOW_ROOT)/flow/constraints/$(1).func.sdc \
    $(FLOW_ROOT)/flow/constraints/dtl_partition.sdc
	@mkdir -p $$(dir $$@)
	rm -f $$($(2)_results)/1_synth.odb
	touch $$@

# Restart the floorplan when its settings or the scan swap change
$$($(2)_stamps)/floorplan: $$($(2)_stamps)/floorplan.settings $(FLOW_ROOT)/flow/scripts/scan_swap.tcl
	rm -f $$($(2)_results)/2_1_floorplan.odb
	touch $$@

# Restart global placement when its settings or the stitching change
$$($(2)_stamps)/place: $$($(2)_stamps)/place.settings $(FLOW_ROOT)/flow/scripts/scan_stitch.tcl \
    $(FLOW_ROOT)/flow/scripts/spares.tcl $(FLOW_ROOT)/flow/scripts/spare_kinds.tcl \
    $(FLOW_ROOT)/flow/scripts/global_place_post.tcl \
    $(FLOW_ROOT)/flow/scripts/supply_connect.tcl
	rm -f $$($(2)_results)/3_3_place_gp.odb
	touch $$@

# Restart the clock tree when its settings or hooks change
$$($(2)_stamps)/cts: $$($(2)_stamps)/cts.settings $(FLOW_ROOT)/flow/scripts/cts_pre.tcl \
    $(FLOW_ROOT)/flow/scripts/cts_post.tcl $(FLOW_ROOT)/flow/scripts/clock_figures.tcl
	rm -f $$($(2)_results)/4_1_cts.odb
	touch $$@

# Restart global routing when the routing settings change
$$($(2)_stamps)/route: $$($(2)_stamps)/route.settings
	rm -f $$($(2)_results)/5_1_grt.odb
	touch $$@

# Restart the finishing steps when their settings change
$$($(2)_stamps)/final: $$($(2)_stamps)/final.settings
	rm -f $$($(2)_results)/6_1_fill.odb
	touch $$@

$(2)_placed := $$(addprefix $$($(2)_stamps)/,synth constraints floorplan place)

.PHONY: $(2)-synth $(2)-floorplan $(2)-global-place $(2)-place $(2)-report $(2)-check $(2)-elapsed $(2)-clean
.PHONY: $(2)-cts $(2)-route $(2)-final $(2)-final-report
$(2)-synth: $$($(2)_stamps)/synth
	$$(call flow_orfs,$(1),synth)

$(2)-floorplan: $$($(2)_stamps)/synth $$($(2)_stamps)/constraints $$($(2)_stamps)/floorplan
	$$(call flow_orfs,$(1),floorplan)

$(2)-global-place: $$($(2)_stamps)/synth $$($(2)_stamps)/constraints $$($(2)_stamps)/floorplan $$($(2)_stamps)/place
	$$(call flow_orfs,$(1),$$($(2)_results)/3_3_place_gp.odb)

$(2)-place: $$($(2)_stamps)/synth $$($(2)_stamps)/constraints $$($(2)_stamps)/floorplan $$($(2)_stamps)/place
	$$(call flow_orfs,$(1),place)

# Clock tree with timing repair, routing with fill, then the final database and GDS
$(2)-cts: $$($(2)_placed) $$($(2)_stamps)/cts
	$$(call flow_orfs,$(1),cts)

$(2)-route: $$($(2)_placed) $$($(2)_stamps)/cts $$($(2)_stamps)/route
	$$(call flow_orfs,$(1),route)

$(2)-final: $$($(2)_placed) $$($(2)_stamps)/cts $$($(2)_stamps)/route $$($(2)_stamps)/final
	$$(call flow_orfs,$(1),final)

# Timing, clock tree, cells and utilization of the final level, one session a
# corner and mode as sign-off times them
$(2)-final-report: $(2)-final
	@rm -f $$($(2)_reports)/6_final_summary.rpt
	@for view in "slow func" "fast func" "fast shift" "typ func"; do \
	  set -- $$$$view; echo "== final report, $$$$1 corner, $$$$2 mode"; \
	  $$(call flow_orfs,$(1),run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/report_final.tcl \
	    RUN_LOG_NAME_STEM=6_final_report_$$$$1_$$$$2 REPORT_CORNER=$$$$1 REPORT_MODE=$$$$2) || exit 1; \
	done
	@cat $$($(2)_reports)/6_final_summary.rpt
	@! grep -q MISS $$($(2)_reports)/6_final_summary.rpt

# Cell counts, Vt, utilization, timing and congestion of the placed level
$(2)-report: $(2)-place
	$$(call flow_orfs,$(1),run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/report_place.tcl RUN_LOG_NAME_STEM=3_report)
	$$(call flow_orfs,$(1),elapsed)

# Floorplan and scan targets on the placed level
$(2)-check: $(2)-place
	CHECK_ODB=$$($(2)_results)/3_place.odb CHECK_CONFIG=$$($(2)_config) \
	  openroad -exit -no_init -no_splash -log $(FLOW_BUILD)/$(1)/check_floorplan.log \
	  $(FLOW_ROOT)/scripts/check_floorplan.tcl

$(2)-elapsed:
	$$(call flow_orfs,$(1),elapsed)

$(2)-clean:
	rm -rf $(FLOW_BUILD)/$(1)
endef

$(eval $(call flow_level,dtl_lane,lane))
$(eval $(call flow_level,dtl_decode,decode))

.PHONY: place final
place: lane-place decode-place
final: lane-final decode-final

# The floorplan check must fail on a placed lane with one SRAM turned R90 and
# one ds_ pin moved to the south edge
define flow_bad_case
	@echo "== floorplan check on a bad database"
	@time CHECK_ODB=$(lane_results)/3_3_place_gp.odb CHECK_CONFIG=$(lane_config) \
	  BAD_ODB=$(FLOW_BUILD)/dtl_lane/check_floorplan_bad.odb \
	  openroad -exit -no_init -no_splash -log $(FLOW_BUILD)/dtl_lane/check_floorplan_bad.log \
	  $(FLOW_ROOT)/tests/cases/check_floorplan_bad/run.tcl
endef

# CI: the lane through global placement, with its constraints, SRAMs and supplies
# checked in both sign-off modes, then the floorplan check and its failing case
.PHONY: ci-lane-place test-check-floorplan
ci-lane-place:
	@echo "== lane through global placement"
	@time $(MAKE) --no-print-directory -f $(FLOW_ROOT)/flow/flow.mk lane-global-place
	@for mode in func shift; do \
	  echo "== placement gate, $$mode mode"; \
	  time $(call flow_orfs,dtl_lane,run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/check_place.tcl \
	    RUN_LOG_NAME_STEM=check_place_$$mode CHECK_MODE=$$mode CHECK_DB=3_3_place_gp.odb) || exit 1; \
	done
	@echo "== floorplan check"
	@time CHECK_ODB=$(lane_results)/3_3_place_gp.odb CHECK_CONFIG=$(lane_config) \
	  openroad -exit -no_init -no_splash -log $(FLOW_BUILD)/dtl_lane/check_floorplan_gp.log \
	  $(FLOW_ROOT)/scripts/check_floorplan.tcl
	$(flow_bad_case)

test-check-floorplan: lane-global-place
	$(flow_bad_case)
