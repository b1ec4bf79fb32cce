# Project checks beside sign-off

# Run from the root of the checkout. Set CHECK_STAGE=6_final once the levels
# are routed, or name any database with the CHECK_*_ODB variables.
CHECKS_MK := $(lastword $(MAKEFILE_LIST))
CHECK_STAGE ?= 3_place

# Revision of the lane: base, or guard for the lane after its functional ECO.
# The guard lane has only a final database, beside its patched RTL, and the
# decode partition and the top stay the base ones. Its logs go to a folder of
# their own.
CHECK_REVISION ?= base
ifeq ($(filter base guard,$(CHECK_REVISION)),)
$(error CHECK_REVISION is base or guard, not $(CHECK_REVISION))
endif
CHECK_GUARD_RTL ?= build/eco/guard/rtl
CHECK_LANE_RESULTS = build/flow/dtl_lane/results/asap7/dtl_lane/$(CHECK_REVISION)
CHECK_LANE_STAGE = $(if $(filter guard,$(CHECK_REVISION)),6_final,$(CHECK_STAGE))
CHECK_RTL = $(if $(filter guard,$(CHECK_REVISION)),$(CHECK_GUARD_RTL),rtl)

CHECK_LANE_ODB ?= $(CHECK_LANE_RESULTS)/$(CHECK_LANE_STAGE).odb
CHECK_DECODE_ODB ?= build/flow/dtl_decode/results/asap7/dtl_decode/base/$(CHECK_STAGE).odb
CHECK_TOP_ODB ?= build/flow/dtl_top/results/asap7/dtl_top/base/$(CHECK_STAGE).odb
CHECK_TOP_NETLIST ?= build/flow/dtl_top/results/asap7/dtl_top/base/1_2_yosys.v
CHECK_BUILD := $(if $(filter guard,$(CHECK_REVISION)),build/checks-guard,build/checks)
CHECK_OPENROAD := openroad -exit -no_init -no_splash

# Levels that the scan shift, SLVT, utilization and skew checks read
CHECK_LEVELS ?= dtl_lane dtl_decode dtl_top
check_short = $(subst dtl_lane,LANE,$(subst dtl_decode,DECODE,$(subst dtl_top,TOP,$(1))))
check_odb = $(CHECK_$(call check_short,$(1))_ODB)

# SLVT share of the standard cells at every level, in percent
SLVT_LIMIT := 32

# Utilization bands of the routed partitions, in percent. The cores were sized
# for 16% growth from the scan netlist to the routed database, where 8 to 24%
# is expected ("Perpignan-DTL physical plan", Partition sizes). Eight points of
# growth on the lane's 3283 um2 of logic move its 5192 um2 by 263 um2 over a
# core of 11203 um2, and on the decode partition's 1777 um2 move its 5002 um2
# by 142 um2 over 9612 um2.
UTILIZATION_BAND_LANE := 44.0 48.7
UTILIZATION_BAND_DECODE := 50.6 53.5

# Die of the top: 3:2 within 1%, which leaves room for the width's rounding to
# 0.432 um (0.2%). Channels between partitions are at most 10 um ("Perpignan-DTL
# physical plan", Die plan). The decode partition is centred under the lanes
# within one M5 track (0.048 um), since place_macro moves each origin onto the
# M5 track grid.
OUTLINE_RATIO_BAND := 1.485 1.515
CHANNEL_LIMIT := 10
CENTRE_TOLERANCE := 0.048

# Port strips along the north and south edges, in um, which hold the buffers
# of the ports that lead to partition pins ("Perpignan-DTL physical plan", Die
# plan)
PORT_STRIP := 5.4

# Flat timing takes each level's final netlist and extracted wires. Set
# FLAT_TOP_ODB to a top database before routing to time the routed partitions
# under that top's netlist, with its wires estimated from the placement.
FLAT_RESULTS = build/flow/$(1)/results/asap7/$(1)/base
FLAT_TOP_NETLIST ?= $(call FLAT_RESULTS,dtl_top)/6_final.v
FLAT_TOP_SPEF ?= $(call FLAT_RESULTS,dtl_top)/6_final.spef
FLAT_TOP_ODB ?=
FLAT_LANE_NETLIST ?= $(CHECK_LANE_RESULTS)/6_final.v
FLAT_LANE_SPEF ?= $(CHECK_LANE_RESULTS)/6_final.spef
FLAT_DECODE_NETLIST ?= $(call FLAT_RESULTS,dtl_decode)/6_final.v
FLAT_DECODE_SPEF ?= $(call FLAT_RESULTS,dtl_decode)/6_final.spef

# Insertion limits of the mean arrival from the core_clk port ("Perpignan-DTL
# specification", Clocks), and the skew across the design, in ps
FLAT_INSERTION_LIMITS := core_clk 600 cfg_clk 700
FLAT_SKEW_LIMIT := 100
flat_timing_env = env FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_TOP_ODB=$(FLAT_TOP_ODB) \
  FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) FLAT_LANE_SPEF=$(FLAT_LANE_SPEF) \
  FLAT_DECODE_NETLIST=$(FLAT_DECODE_NETLIST) FLAT_DECODE_SPEF=$(FLAT_DECODE_SPEF) \
  FLAT_INSERTION_LIMITS="$(FLAT_INSERTION_LIMITS)" FLAT_SKEW_LIMIT=$(FLAT_SKEW_LIMIT)

# Skew of core_clk within a partition, in ps ("Perpignan-DTL specification", Clocks)
PARTITION_SKEW_LIMIT := 80

# Routed partitions that the skew check reads, each with its extracted wires
SKEW_LANE_ODB ?= $(CHECK_LANE_RESULTS)/6_final.odb
SKEW_LANE_SPEF ?= $(CHECK_LANE_RESULTS)/6_final.spef
SKEW_DECODE_ODB ?= $(call FLAT_RESULTS,dtl_decode)/6_final.odb
SKEW_DECODE_SPEF ?= $(call FLAT_RESULTS,dtl_decode)/6_final.spef
SKEW_CORNERS := slow fast

# Libraries of a partition at the slow or fast corner as ORFS sets them:
# $(call check_libraries,LEVEL,CORNER)
FLOW_HOME ?= /opt/orfs/flow
check_libraries = $$(env -u MAKEFLAGS -u MAKELEVEL make --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(abspath $(CHECK_BUILD))/orfs \
  print-$(if $(filter slow,$(2)),SLOW,FAST)_LIB_FILES | sed -n 's/^[A-Z]*_LIB_FILES: //p')

# Run one check: $(call check_run,NAME,SECONDS,LOG,COMMAND)
check_run = scripts/run_check.sh "$(1)" $(2) $(CHECK_BUILD)/$(3) $(4)

# End a target that ran several parts: $(call check_verdict,TARGET)
check_verdict = if [ $$failed -ne 0 ]; then echo "FAIL: $(1)"; exit 1; fi; echo "PASS: $(1)"

.PHONY: power-summary checks checks-guard test-checks check-four-state check-scan-shift check-slvt check-spares check-utilization check-outline \
  check-partition-skew check-flat-timing check-flat-timing-1250 test-flat-timing-bad test-partition-skew-bad bench-lane-pixels \
  test-bench-lane-pixels-bad

# Run every part of a target, and fail at the end if any part failed
check-four-state:
	@failed=0; \
	$(call check_run,four-state simulation of the RTL,600,four_state/rtl.log, \
	  scripts/check_four_state.sh $(CHECK_RTL) $(CHECK_BUILD)/four_state/rtl) || failed=1; \
	$(call check_run,four-state simulation of the synthesized top,600,four_state/netlist.log, \
	  scripts/check_four_state.sh $(CHECK_RTL) $(CHECK_BUILD)/four_state/netlist $(CHECK_TOP_NETLIST)) || failed=1; \
	$(call check_verdict,check-four-state)

check-scan-shift:
	@failed=0; \
	$(foreach level,$(CHECK_LEVELS),$(call check_run,scan shift of $(level),900,scan_shift/$(level).log, \
	  scripts/check_scan_shift.sh $(call check_odb,$(level)) $(CHECK_BUILD)/scan_shift/$(level)) || failed=1;) \
	$(call check_verdict,check-scan-shift)

check-slvt:
	@failed=0; \
	for odb in $(foreach level,$(CHECK_LEVELS),$(call check_odb,$(level))); do \
	  level=$$(basename $$(dirname $$(dirname $$odb))); \
	  $(call check_run,SLVT share of $$level,300,slvt/$$level.log, \
	    env CHECK_ODB=$$odb SLVT_LIMIT=$(SLVT_LIMIT) $(CHECK_OPENROAD) scripts/check_slvt.tcl) || failed=1; \
	done; \
	$(call check_verdict,check-slvt)

check-spares:
	@failed=0; \
	for odb in $(foreach level,$(CHECK_LEVELS),$(call check_odb,$(level))); do \
	  level=$$(basename $$(dirname $$(dirname $$odb))); \
	  $(call check_run,spare cells of $$level,300,spares/$$level.log, \
	    env CHECK_ODB=$$odb $(CHECK_OPENROAD) scripts/check_spares.tcl) || failed=1; \
	done; \
	$(call check_verdict,check-spares)

check-utilization:
	@failed=0; \
	$(foreach level,$(filter dtl_lane dtl_decode,$(CHECK_LEVELS)),$(call check_run,utilization of $(level),300,utilization/$(level).log, \
	  env CHECK_ODB=$(call check_odb,$(level)) CHECK_CONFIG=flow/$(level)/config.mk \
	  UTILIZATION_BAND="$(UTILIZATION_BAND_$(call check_short,$(level)))" $(CHECK_OPENROAD) scripts/check_utilization.tcl) || failed=1;) \
	$(call check_verdict,check-utilization)

check-outline:
	@$(call check_run,outline of dtl_top,300,outline/dtl_top.log, \
	  env CHECK_ODB=$(CHECK_TOP_ODB) OUTLINE_RATIO_BAND="$(OUTLINE_RATIO_BAND)" CHANNEL_LIMIT=$(CHANNEL_LIMIT) \
	  CENTRE_TOLERANCE=$(CENTRE_TOLERANCE) PORT_STRIP=$(PORT_STRIP) $(CHECK_OPENROAD) scripts/check_outline.tcl)

# Skew of each routed partition at the slow and fast corner, one session a
# corner, since with both corners in one session the fast arrivals came out
# up to 13 ps off those of a fast session alone
check-partition-skew:
	@failed=0; \
	$(foreach level,$(filter dtl_lane dtl_decode,$(CHECK_LEVELS)),$(foreach corner,$(SKEW_CORNERS), \
	  $(call check_run,clock skew of $(level) at the $(corner) corner,600,partition_skew/$(level)_$(corner).log, \
	  env CHECK_ODB=$(SKEW_$(call check_short,$(level))_ODB) CHECK_SPEF=$(SKEW_$(call check_short,$(level))_SPEF) \
	  CHECK_SDC=flow/constraints/$(level).func.sdc DTL_CONSTRAINTS=$(CURDIR)/flow/constraints CHECK_CORNER=$(corner) \
	  CHECK_LIBERTY="$(call check_libraries,$(level),$(corner))" SKEW_LIMIT=$(PARTITION_SKEW_LIMIT) \
	  $(CHECK_OPENROAD) -threads 1 scripts/check_partition_skew.tcl) || failed=1;)) \
	$(call check_verdict,check-partition-skew)

# Power breakdown, largest instances and SRAM pin activity of each level's
# last sign-off run
POWER_LEVELS := dtl_lane dtl_decode dtl_lane_guard dtl_top dtl_lane_1250 dtl_decode_1250 dtl_lane_guard_1250 dtl_top_1250

power-summary:
	@for level in $(POWER_LEVELS); do scripts/power_summary.py build/signoff/$$level 8 || exit 1; done

check-flat-timing:
	@$(call check_run,flat timing across the hierarchy,2400,flat_timing/check.log, \
	  $(flat_timing_env) FLAT_BUILD=$(CHECK_BUILD)/flat_timing/run scripts/flat_timing.sh)

# The same layout at the 1,250 MHz grade's period
check-flat-timing-1250:
	@$(call check_run,flat timing across the hierarchy at 800 ps,2400,flat_timing_1250/check.log, \
	  $(flat_timing_env) DTL_GRADE=1250 FLAT_BUILD=$(CHECK_BUILD)/flat_timing_1250/run scripts/flat_timing.sh)

# Values of LANE_PIXELS for the top-level bench. The lane rejects 6 at
# elaboration, since a group of six pixels would split a quad ("Perpignan-DTL
# specification", Structure).
BENCH_LANE_PIXELS := 4 8

bench-lane-pixels:
	@failed=0; \
	for value in $(BENCH_LANE_PIXELS); do \
	  $(call check_run,top-level bench at LANE_PIXELS $$value,900,bench_lane_pixels/lane_pixels_$$value.log, \
	    scripts/bench_lane_pixels.sh $$value) || failed=1; \
	done; \
	$(call check_verdict,bench-lane-pixels)

# Run each check on its bad case, which it must reject for the planted fault
test-checks:
	@failed=0; \
	tests/cases/four_state_bad/run.sh || failed=1; \
	tests/cases/scan_shift_bad/run.sh $(CHECK_TOP_ODB) || failed=1; \
	tests/cases/slvt_bad/run.sh $(CHECK_LANE_ODB) $(SLVT_LIMIT) || failed=1; \
	tests/cases/utilization_bad/run.sh $(CHECK_LANE_ODB) flow/dtl_lane/config.mk "$(UTILIZATION_BAND_LANE)" || failed=1; \
	tests/cases/outline_bad/run.sh $(CHECK_TOP_ODB) "$(OUTLINE_RATIO_BAND)" $(CHANNEL_LIMIT) $(CENTRE_TOLERANCE) $(PORT_STRIP) || failed=1; \
	$(flat_timing_env) tests/cases/flat_timing_bad/run.sh || failed=1; \
	$(partition_skew_bad) || failed=1; \
	tests/cases/bench_lane_pixels_bad/run.sh || failed=1; \
	tests/cases/power_summary_bad/run.sh || failed=1; \
	tests/cases/eco_layers_bad/run.sh || failed=1; \
	tests/cases/spares_bad/run.sh $(CHECK_LANE_ODB) || failed=1; \
	$(call check_verdict,test-checks)

# Flat timing on a lane whose wires lack one net
test-flat-timing-bad:
	@$(flat_timing_env) tests/cases/flat_timing_bad/run.sh

# Skew check on a lane with one clock leaf slowed
partition_skew_bad = CHECK_BUILD=$(CHECK_BUILD) tests/cases/partition_skew_bad/run.sh $(SKEW_LANE_ODB) $(SKEW_LANE_SPEF) \
  "$(call check_libraries,dtl_lane,slow)" $(PARTITION_SKEW_LIMIT)

test-partition-skew-bad:
	@$(partition_skew_bad)

# Top-level bench at four pixels a lane with one bank never written
test-bench-lane-pixels-bad:
	@tests/cases/bench_lane_pixels_bad/run.sh

checks:
	@failed=""; \
	for target in check-four-state check-scan-shift check-slvt check-spares check-utilization check-outline check-partition-skew \
	    check-flat-timing check-flat-timing-1250; do \
	  $(MAKE) --no-print-directory -f $(CHECKS_MK) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL: checks:$$failed"; exit 1; fi; \
	echo "PASS: checks"

# The checks that read the lane, on the guard revision: scan shift, SLVT share,
# utilization and clock skew of the guard lane, four-state simulation of its
# patched RTL, and flat timing with the guard lane in all four places. Run
# them after make lane-guard, which writes the patched RTL and the guard lane.
checks-guard:
	@failed=""; \
	for target in check-four-state check-scan-shift check-slvt check-spares check-utilization check-partition-skew \
	    check-flat-timing check-flat-timing-1250; do \
	  $(MAKE) --no-print-directory -f $(CHECKS_MK) $$target CHECK_REVISION=guard CHECK_LEVELS=dtl_lane \
	    || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL: checks-guard:$$failed"; exit 1; fi; \
	echo "PASS: checks-guard"
