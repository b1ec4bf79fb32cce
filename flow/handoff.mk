# Hand-off views

HANDOFF ?= $(TOP_ROOT)/build/handoff
ifeq ($(strip $(HANDOFF)),)
$(error HANDOFF names no folder)
endif
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_REVISIONS ?= base guard
HANDOFF_JOBS := 3
HANDOFF_CORNERS := slow typ fast
# A mode's name may end in a speed grade, whose constraints are the mode's
# with DTL_GRADE set: func_1250 is the functional mode at 800 ps
HANDOFF_MODES := func func_1250 shift
handoff_mode_source = $(firstword $(subst _, ,$(1)))
handoff_mode_grade = $(word 2,$(subst _, ,$(1)))
HANDOFF_LEVELS := dtl_lane dtl_decode dtl_top
TOP_RESULTS := $(TOP_WORK)/results/asap7/dtl_top/base

# Routed databases and views of each revision. The guard revision changes
# only the lane, by a functional ECO on the routed lane.
HANDOFF_GUARD_RESULTS ?= $(TOP_ROOT)/build/flow/dtl_lane/results/asap7/dtl_lane/guard
HANDOFF_GUARD_VIEWS ?= $(TOP_ROOT)/build/flow/abstracts-guard
handoff_results.base.dtl_lane := $(TOP_ROOT)/build/flow/dtl_lane/results/asap7/dtl_lane/base
handoff_results.base.dtl_decode := $(TOP_ROOT)/build/flow/dtl_decode/results/asap7/dtl_decode/base
handoff_results.guard.dtl_lane := $(HANDOFF_GUARD_RESULTS)
handoff_results.guard.dtl_decode := $(handoff_results.base.dtl_decode)
handoff_results.base.dtl_top := $(TOP_RESULTS)
handoff_results.guard.dtl_top := $(TOP_RESULTS)
handoff_views.base.dtl_lane := $(TOP_ABSTRACTS)
handoff_views.base.dtl_decode := $(TOP_ABSTRACTS)
handoff_views.guard.dtl_lane := $(HANDOFF_GUARD_VIEWS)
handoff_views.guard.dtl_decode := $(TOP_ABSTRACTS)

# Source constraints of each level, which travel beside the written ones
HANDOFF_CONSTRAINTS := $(TOP_ROOT)/flow/constraints
handoff_sources.dtl_lane := dtl_lane.func.sdc dtl_lane.shift.sdc dtl_partition.sdc
handoff_sources.dtl_decode := dtl_decode.func.sdc dtl_decode.shift.sdc dtl_partition.sdc
handoff_sources.dtl_top := dtl_top.func.sdc dtl_top.shift.sdc dtl_top.common.sdc

# Files of one level of a revision: $(call handoff_level_files,REVISION,LEVEL)
handoff_level_files = $(addprefix $(HANDOFF)/$(1)/$(2)/,$(2).gds $(2).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(2)_$(corner).lib) $(2).v $(2).spef \
  $(foreach mode,$(HANDOFF_MODES),$(2)_$(mode).sdc) $(addprefix constraints/,$(handoff_sources.$(2))))

# The guard revision carries the ECO's scripts and patches as well
HANDOFF_ECO_FILES = $(wildcard $(TOP_ROOT)/eco/*.tcl $(TOP_ROOT)/eco/guard/*.patch)
handoff_files.base = $(foreach level,$(HANDOFF_LEVELS),$(call handoff_level_files,base,$(level)))
handoff_files.guard = $(foreach level,$(HANDOFF_LEVELS),$(call handoff_level_files,guard,$(level))) \
  $(patsubst $(TOP_ROOT)/%,$(HANDOFF)/guard/%,$(HANDOFF_ECO_FILES))

# Copy one input: $(call handoff_copy,SOURCE). The inputs under build/flow are
# named only in recipes, never as prerequisites, so that no rule of the flow
# or the ECO rebuilds them from here. A revision is written afresh instead.
handoff_copy = @mkdir -p $(@D) && cp $(1) $@

# Read a variable of a level's flow configuration as ORFS sets it: $(call
# handoff_flow_variable,LEVEL,VARIABLE[,SETTINGS])
handoff_flow_variable = $$(env -u MAKEFLAGS -u MAKELEVEL make --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TOP_ROOT)/flow/$(1)/config.mk WORK_HOME=$(HANDOFF_WORK)/orfs $(3) print-$(2) | sed -n 's/^$(2): //p')

# Libraries of each corner for a constraints session: $(call
# handoff_libraries,LEVEL,REVISION). A partition's SRAMs have only a typical
# view, which every corner reads. The top reads the lane's views of the revision.
handoff_libraries = $(if $(filter dtl_top,$(1)),$(call handoff_top_libraries,$(2)),$(call handoff_partition_libraries,$(1)))
handoff_partition_libraries = HANDOFF_SLOW_LIBS="$(call handoff_flow_variable,$(1),SLOW_LIB_FILES)" \
  HANDOFF_TYP_LIBS="$(call handoff_flow_variable,$(1),TC_NLDM_LIB_FILES) $(call handoff_flow_variable,$(1),ADDITIONAL_LIBS)" \
  HANDOFF_FAST_LIBS="$(call handoff_flow_variable,$(1),FAST_LIB_FILES)"
handoff_top_libraries = \
  HANDOFF_SLOW_LIBS="$(call handoff_flow_variable,dtl_top,WC_NLDM_LIB_FILES) $(call handoff_top_views,$(1),slow)" \
  HANDOFF_TYP_LIBS="$(call handoff_flow_variable,dtl_top,TC_NLDM_LIB_FILES) $(call handoff_top_views,$(1),typ)" \
  HANDOFF_FAST_LIBS="$(call handoff_flow_variable,dtl_top,BC_NLDM_LIB_FILES) $(call handoff_top_views,$(1),fast)"
handoff_top_views = $(handoff_views.$(1).dtl_lane)/dtl_lane_$(2).lib $(TOP_ABSTRACTS)/dtl_decode_$(2).lib

# Commands that an integrator's tool cannot run: the sign-off kit's helper and
# its procedures, the project's own procedures, environment variables and
# anything on this machine's /opt
HANDOFF_SDC_FORBIDDEN := (^|[[:space:];{[])(source|proc)[[:space:]]|\$$(::)?env|at_mean_arrival|clock_arrival|port_budget|sram_derate|/opt

# Check written constraints: $(call handoff_check_sdc,FILES). Each must create
# a clock and propagate it, and call nothing that only this machine has.
handoff_check_sdc = ( bad=0; \
  for sdc in $(1); do \
    if [ ! -s $$sdc ]; then echo "FAIL: $$sdc is missing or empty"; bad=1; continue; fi; \
    grep -nE '$(HANDOFF_SDC_FORBIDDEN)' $$sdc | sed "s|^|FAIL: $$sdc:|" | grep . && bad=1; \
    for command in create_clock set_propagated_clock; do \
      grep -q "^$$command " $$sdc || { echo "FAIL: $$sdc has no $$command"; bad=1; }; \
    done; \
  done; \
  [ $$bad -eq 0 ] && echo "PASS: $(words $(1)) hand-off SDC files are self-contained" )

HANDOFF_SDC_SCRIPT = $(TOP_ROOT)/flow/scripts/handoff_sdc.tcl

# Run one constraints session: $(call handoff_sdc_session,REVISION,LEVEL,
# RESULTS,STEP,SDC,STEM,MODE). It runs outside ORFS, so that none of the flow's own
# switches (SCAN_ENABLE_FREE, DTL_PORT_HOLD_MARGIN) reach the constraints,
# as in sign-off.
handoff_sdc_session = env -u SCAN_ENABLE_FREE -u DTL_PORT_HOLD_MARGIN -u DTL_CONSTRAINTS -u DTL_GRADE \
  $(if $(call handoff_mode_grade,$(7)),DTL_GRADE=$(call handoff_mode_grade,$(7))) \
  $(call handoff_libraries,$(2),$(1)) HANDOFF_DESIGN=$(2) HANDOFF_REVISION=$(1) HANDOFF_MODE=$(7) \
  HANDOFF_ODB=$(3)/6_final.odb HANDOFF_SPEF=$(3)/6_final.spef HANDOFF_STEP=$(4) HANDOFF_SDC_IN=$(5) \
  HANDOFF_SDC_OUT=$(6).sdc HANDOFF_RESOLVED=$(6).resolved HANDOFF_TIMING=$(6).timing \
  timeout 1800 openroad -exit -no_init -no_splash -threads 1 $(HANDOFF_SDC_SCRIPT) > $(6).log 2>&1 \
  || { tail -n 20 $(6).log; echo "FAIL: $(2) $(7) constraints, $(4) session, see $(6).log"; exit 1; }

# Read written constraints back in a session of their own, which has neither
# the helper nor the flow, and require the same resolved constraints and the
# same timing as from the source: $(call handoff_read_back,REVISION,LEVEL,
# RESULTS,WRITTEN,REFERENCE,MODE,OUTPUT)
define handoff_read_back
@$(call handoff_sdc_session,$(1),$(2),$(3),read,$(4),$(7),$(6))
@if cmp -s $(5).resolved $(7).resolved && cmp -s $(5).timing $(7).timing; then \
  echo "PASS: $(2) $(6) constraints read back as written, with the same timing"; \
else \
  diff $(5).resolved $(7).resolved | head -n 6; diff $(5).timing $(7).timing | head -n 6; \
  echo "FAIL: $(4) does not read back as the constraints it was written from"; exit 1; \
fi
endef

# Write one mode's constraints from the final database and check them:
# $(call handoff_write_sdc,REVISION,LEVEL,RESULTS)
define handoff_write_sdc
@echo "== $(2) $*: constraints of the $(1) revision"
@mkdir -p $(@D) $(HANDOFF_WORK)/$(1)/$(2)
@$(call handoff_sdc_session,$(1),$(2),$(3),write,$(HANDOFF_CONSTRAINTS)/$(2).$(call handoff_mode_source,$*).sdc,$(HANDOFF_WORK)/$(1)/$(2)/sdc_$*,$*)
@grep -E '^(Writing|Budgets|Wrote)' $(HANDOFF_WORK)/$(1)/$(2)/sdc_$*.log
@$(call handoff_check_sdc,$(HANDOFF_WORK)/$(1)/$(2)/sdc_$*.sdc)
$(call handoff_read_back,$(1),$(2),$(3),$(HANDOFF_WORK)/$(1)/$(2)/sdc_$*.sdc,$(HANDOFF_WORK)/$(1)/$(2)/sdc_$*,$*,$(HANDOFF_WORK)/$(1)/$(2)/sdc_$*.read)
@cp $(HANDOFF_WORK)/$(1)/$(2)/sdc_$*.sdc $@
endef

# Partitions from their own databases and views: $(call
# handoff_partition_rules,REVISION,LEVEL)
define handoff_partition_rules
$(HANDOFF)/$(1)/$(2)/$(2).gds:
	$$(call handoff_copy,$(handoff_results.$(1).$(2))/6_final.gds)

$(HANDOFF)/$(1)/$(2)/$(2).v:
	$$(call handoff_copy,$(handoff_results.$(1).$(2))/6_final.v)

$(HANDOFF)/$(1)/$(2)/$(2).spef:
	$$(call handoff_copy,$(handoff_results.$(1).$(2))/6_final.spef)

$(HANDOFF)/$(1)/$(2)/$(2).lef:
	$$(call handoff_copy,$(handoff_views.$(1).$(2))/$(2).lef)

$(HANDOFF)/$(1)/$(2)/$(2)_%.lib:
	$$(call handoff_copy,$(handoff_views.$(1).$(2))/$(2)_$$*.lib)

$(HANDOFF)/$(1)/$(2)/constraints/%:
	$$(call handoff_copy,$(HANDOFF_CONSTRAINTS)/$$*)

$(HANDOFF)/$(1)/$(2)/$(2)_%.sdc: $(HANDOFF_SDC_SCRIPT)
	$$(call handoff_write_sdc,$(1),$(2),$(handoff_results.$(1).$(2)))
endef

# The top from its one database, with the lane's views of the revision.
# Each corner's Liberty view is written in a session of its own, and the
# slow one writes the LEF view too.
define handoff_top_rules
$(HANDOFF)/$(1)/dtl_top/constraints/%:
	$$(call handoff_copy,$(HANDOFF_CONSTRAINTS)/$$*)

$(HANDOFF)/$(1)/dtl_top/dtl_top.v:
	$$(call handoff_copy,$(TOP_RESULTS)/6_final.v)

$(HANDOFF)/$(1)/dtl_top/dtl_top.spef:
	$$(call handoff_copy,$(TOP_RESULTS)/6_final.spef)

$(HANDOFF)/$(1)/dtl_top/dtl_top_%.lib:
	@echo "== dtl_top $$*: Liberty view of the $(1) revision"
	@mkdir -p $$(@D) $(HANDOFF_WORK)/$(1)/dtl_top/views
	@$(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(HANDOFF_WORK)/$(1)/dtl_top \
	  NUM_CORES=1 run RUN_SCRIPT=$(TOP_ROOT)/flow/scripts/top_abstract.tcl RUN_LOG_NAME_STEM=abstract_$$* \
	  ABSTRACT_ODB=$(TOP_RESULTS)/6_final.odb ABSTRACT_SDC=$(TOP_RESULTS)/6_final.sdc \
	  ABSTRACT_DIR=$(HANDOFF_WORK)/$(1)/dtl_top/views ABSTRACT_CORNER=$$* \
	  ABSTRACT_WRITE_LEF=$$(if $$(filter slow,$$*),1,0) \
	  SLOW_LIB_FILES='$$$$(WC_NLDM_LIB_FILES) $(call handoff_top_views,$(1),slow)' \
	  TYP_LIB_FILES='$$$$(TC_NLDM_LIB_FILES) $(call handoff_top_views,$(1),typ)' \
	  FAST_LIB_FILES='$$$$(BC_NLDM_LIB_FILES) $(call handoff_top_views,$(1),fast)' \
	  > /dev/null || { echo "FAIL: dtl_top $$* views, see $(HANDOFF_WORK)/$(1)/dtl_top/logs"; exit 1; }
	@grep -hE '^(Dropped|Clock arrival|Power of)' $(HANDOFF_WORK)/$(1)/dtl_top/logs/asap7/dtl_top/base/abstract_$$*.log
	@cp $(HANDOFF_WORK)/$(1)/dtl_top/views/dtl_top_$$*.lib $$@

$(HANDOFF)/$(1)/dtl_top/dtl_top.lef: $(HANDOFF)/$(1)/dtl_top/dtl_top_slow.lib
	@cp $(HANDOFF_WORK)/$(1)/dtl_top/views/dtl_top.lef $$@

$(HANDOFF)/$(1)/dtl_top/dtl_top_%.sdc: $(HANDOFF_SDC_SCRIPT)
	$$(call handoff_write_sdc,$(1),dtl_top,$(TOP_RESULTS))
endef

$(eval $(call handoff_partition_rules,base,dtl_lane))
$(eval $(call handoff_partition_rules,base,dtl_decode))
$(eval $(call handoff_partition_rules,guard,dtl_lane))
$(eval $(call handoff_partition_rules,guard,dtl_decode))
$(eval $(call handoff_top_rules,base))
$(eval $(call handoff_top_rules,guard))

$(HANDOFF)/guard/eco/%:
	$(call handoff_copy,$(TOP_ROOT)/eco/$*)

$(HANDOFF)/base/dtl_top/dtl_top.gds:
	$(call handoff_copy,$(TOP_RESULTS)/6_final.gds)

# Merge the guard lane's layout into the routed top as the flow merges the
# base one, from the top's DEF and the platform's cell layouts
HANDOFF_GUARD_LAYOUTS := $(HANDOFF_GUARD_RESULTS)/6_final.gds $(handoff_results.base.dtl_decode)/6_final.gds
$(HANDOFF)/guard/dtl_top/dtl_top.gds:
	@echo "== dtl_top layout with the guard lane merged in"
	@mkdir -p $(@D) $(HANDOFF_WORK)/guard/dtl_top
	@GDS_ALLOW_EMPTY="$(call handoff_flow_variable,dtl_top,GDS_ALLOW_EMPTY)" timeout 900 klayout -zz \
	  -rd design_name=dtl_top -rd in_def=$(TOP_RESULTS)/6_final.def \
	  -rd in_files="$(call handoff_flow_variable,dtl_top,GDS_FILES,ADDITIONAL_GDS=) $(HANDOFF_GUARD_LAYOUTS)" \
	  -rd seal_file= -rd out_file=$(HANDOFF_WORK)/guard/dtl_top/dtl_top.gds \
	  -rd tech_file=$(TOP_WORK)/objects/asap7/dtl_top/base/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(HANDOFF_WORK)/guard/dtl_top/merge.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/guard/dtl_top/merge.log; echo "FAIL: guard top layout"; exit 1; }
	@grep -E '^\[(ERROR|INFO)\]' $(HANDOFF_WORK)/guard/dtl_top/merge.log | grep -v "^\[INFO\] '"
	@cp $(HANDOFF_WORK)/guard/dtl_top/dtl_top.gds $@

$(HANDOFF_WORK):
	mkdir -p $@


# Inputs of a revision: every database and view, each view newer than the
# database that it was written from
handoff_need = for file in $(1); do [ -r $$file ] || { echo "FAIL: $$file is missing"; bad=1; }; done
handoff_fresh = for view in $(2); do \
  [ ! -e $$view ] || [ ! -e $(1) ] || [ $$view -nt $(1) ] || { echo "FAIL: $$view is older than $(1)"; bad=1; }; done
handoff_inputs = $(foreach file,6_final.odb 6_final.gds 6_final.v 6_final.spef,$(handoff_results.$(1).$(2))/$(file)) \
  $(handoff_views.$(1).$(2))/$(2).lef $(foreach corner,$(HANDOFF_CORNERS),$(handoff_views.$(1).$(2))/$(2)_$(corner).lib)

# Pins of a lane view, without its obstructions
handoff_lef_pins = awk '/^  OBS/ {skip = 1} /^END / {skip = 0} !skip' $(1)

.PHONY: handoff handoff-base handoff-guard handoff-inputs-base handoff-inputs-guard handoff-check-sdc handoff-read-back \
  test-handoff top-abstracts

handoff-inputs-base:
	@echo "== inputs of the base revision"
	@bad=0; \
	$(call handoff_need,$(call handoff_inputs,base,dtl_lane) $(call handoff_inputs,base,dtl_decode) \
	  $(addprefix $(TOP_RESULTS)/6_final.,odb sdc spef gds v)); \
	$(call handoff_fresh,$(handoff_results.base.dtl_lane)/6_final.odb,$(wordlist 5,8,$(call handoff_inputs,base,dtl_lane))); \
	$(call handoff_fresh,$(handoff_results.base.dtl_decode)/6_final.odb,$(wordlist 5,8,$(call handoff_inputs,base,dtl_decode))); \
	[ $$bad -eq 0 ] && echo "PASS: inputs of the base revision"

# The base top takes the guard lane only where the lane's outline and pins
# are unchanged
handoff-inputs-guard:
	@echo "== inputs of the guard revision"
	@bad=0; \
	$(call handoff_need,$(call handoff_inputs,guard,dtl_lane) $(call handoff_inputs,base,dtl_decode) \
	  $(TOP_ABSTRACTS)/dtl_lane.lef $(addprefix $(TOP_RESULTS)/6_final.,odb sdc spef def v) \
	  $(TOP_WORK)/objects/asap7/dtl_top/base/klayout.lyt); \
	$(call handoff_fresh,$(HANDOFF_GUARD_RESULTS)/6_final.odb,$(wordlist 5,8,$(call handoff_inputs,guard,dtl_lane))); \
	$(call handoff_fresh,$(handoff_results.base.dtl_decode)/6_final.odb,$(wordlist 5,8,$(call handoff_inputs,base,dtl_decode))); \
	if [ -r $(HANDOFF_GUARD_VIEWS)/dtl_lane.lef ] && [ -r $(TOP_ABSTRACTS)/dtl_lane.lef ]; then \
	  mkdir -p $(HANDOFF_WORK)/guard; \
	  $(call handoff_lef_pins,$(TOP_ABSTRACTS)/dtl_lane.lef) > $(HANDOFF_WORK)/guard/base_lane_pins.lef; \
	  $(call handoff_lef_pins,$(HANDOFF_GUARD_VIEWS)/dtl_lane.lef) > $(HANDOFF_WORK)/guard/guard_lane_pins.lef; \
	  if ! diff $(HANDOFF_WORK)/guard/base_lane_pins.lef $(HANDOFF_WORK)/guard/guard_lane_pins.lef \
	      > $(HANDOFF_WORK)/guard/lane_pins.diff; then \
	    head -n 8 $(HANDOFF_WORK)/guard/lane_pins.diff; \
	    echo "FAIL: the guard lane's outline or pins differ from the base lane's, which the routed top was built with"; \
	    bad=1; \
	  fi; \
	fi; \
	[ $$bad -eq 0 ] && echo "PASS: inputs of the guard revision"

# Check the written constraints of a revision once more, then list its files
define handoff_finish
@$(call handoff_check_sdc,$(filter %_func.sdc %_func_1250.sdc %_shift.sdc,$(handoff_files.$(1))))
@echo "== manifest of the $(1) revision"
@cd $(HANDOFF)/$(1) && { \
  echo "Perpignan-DTL hand-off, $(1) revision, commit $$(git -C $(TOP_ROOT) describe --always --dirty)"; \
  echo "Size (bytes), SHA-256 and file"; \
  for file in $(patsubst $(HANDOFF)/$(1)/%,%,$(handoff_files.$(1))); do \
    printf '%12d  %s  %s\n' $$(stat -c %s $$file) $$(sha256sum $$file | cut -d ' ' -f 1) $$file; \
  done; } > manifest.txt
@cat $(HANDOFF)/$(1)/manifest.txt
@echo "PASS: hand-off of the $(1) revision in $(HANDOFF)/$(1)"
endef

handoff-base: $(handoff_files.base)
	$(call handoff_finish,base)

handoff-guard: $(handoff_files.guard)
	$(call handoff_finish,guard)

# Write each revision afresh. Skip the guard revision only while its lane
# does not exist.
handoff:
	@for revision in $(HANDOFF_REVISIONS); do \
	  case $$revision in \
	    base) ;; \
	    guard) if [ ! -e $(HANDOFF_GUARD_RESULTS)/6_final.odb ]; then \
	        echo "== guard revision skipped: $(HANDOFF_GUARD_RESULTS)/6_final.odb does not exist yet" \
	          "(make lane-guard abstracts-guard)"; \
	        continue; \
	      fi ;; \
	    *) echo "FAIL: unknown revision $$revision (base, guard)"; exit 1 ;; \
	  esac; \
	  $(MAKE) --no-print-directory -C $(TOP_ROOT) handoff-inputs-$$revision || exit 1; \
	  rm -rf $(HANDOFF)/$$revision; \
	  $(MAKE) --no-print-directory -C $(TOP_ROOT) -j $(HANDOFF_JOBS) handoff-$$revision || exit 1; \
	done

top-abstracts: $(HANDOFF)/base/dtl_top/dtl_top.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/base/dtl_top/dtl_top_$(corner).lib)

handoff-check-sdc:
	@$(call handoff_check_sdc,$(HANDOFF_CHECK_SDC))

# Read back one SDC against the hand-off's own session of that level and mode
HANDOFF_READ_BACK_REVISION ?= base
HANDOFF_READ_BACK_LEVEL ?= dtl_top
HANDOFF_READ_BACK_MODE ?= func
handoff-read-back:
	$(call handoff_read_back,$(HANDOFF_READ_BACK_REVISION),$(HANDOFF_READ_BACK_LEVEL),$(handoff_results.$(HANDOFF_READ_BACK_REVISION).$(HANDOFF_READ_BACK_LEVEL)),$(HANDOFF_READ_BACK_SDC),$(HANDOFF_WORK)/$(HANDOFF_READ_BACK_REVISION)/$(HANDOFF_READ_BACK_LEVEL)/sdc_$(HANDOFF_READ_BACK_MODE),$(HANDOFF_READ_BACK_MODE),$(HANDOFF_TEST)/read_back)

# Run each check of the hand-off on a bad input, which it must reject: the
# source constraints in place of written ones, a written SDC with one
# forbidden line, a top SDC that lost one continued line, a guard lane view
# older than its database and a guard lane with one pin moved
HANDOFF_TEST = $(HANDOFF_WORK)/test
handoff_expect_failure = $(TOP_ROOT)/scripts/expect_failure.sh "$(strip $(1))" $(HANDOFF_TEST)/$(strip $(2)).log \
  "$(strip $(3))" $(MAKE) --no-print-directory -C $(TOP_ROOT) $(4) || failed=1

HANDOFF_TEST_SDC := $(HANDOFF)/base/dtl_lane/dtl_lane_func.sdc
test-handoff:
	@for file in $(HANDOFF_TEST_SDC) $(HANDOFF)/base/dtl_top/dtl_top_func.sdc; do \
	  [ -s $$file ] || { echo "FAIL: test-handoff needs $$file (make handoff)"; exit 1; }; \
	done
	@rm -rf $(HANDOFF_TEST)
	@mkdir -p $(HANDOFF_TEST)/results $(HANDOFF_TEST)/views $(HANDOFF_TEST)/stale
	@failed=0; \
	echo "== hand-off SDC check on a written SDC"; \
	$(call handoff_check_sdc,$(HANDOFF_TEST_SDC)) || failed=1; \
	cp $(HANDOFF_CONSTRAINTS)/dtl_lane.func.sdc $(HANDOFF_TEST)/source_constraints.sdc; \
	$(call handoff_expect_failure,hand-off SDC check on the source constraints,source_constraints, \
	  source_constraints.sdc:[0-9]+:source ,handoff-check-sdc HANDOFF_CHECK_SDC=$(HANDOFF_TEST)/source_constraints.sdc); \
	for case in "environment:set_load 4 [get_ports \$$::env(HANDOFF_PORT)]" \
	    "helper:set_input_delay 340 [at_mean_arrival core_clk] [get_ports ds_req_valid]" \
	    "kit:read_liberty /opt/orfs/flow/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"; do \
	  name=$${case%%:*}; line=$${case#*:}; \
	  awk -v line="$$line" '{print} NR == 20 {print line}' $(HANDOFF_TEST_SDC) > $(HANDOFF_TEST)/$$name.sdc; \
	  $(call handoff_expect_failure,hand-off SDC check with one $$name line,$$name, \
	    $$name.sdc:21:,handoff-check-sdc HANDOFF_CHECK_SDC=$(HANDOFF_TEST)/$$name.sdc); \
	done; \
	awk '/^set_false_path/ {held = 1} held && /^ +-from/ && !dropped {dropped = 1; next} {print}' \
	  $(HANDOFF)/base/dtl_top/dtl_top_func.sdc > $(HANDOFF_TEST)/lost_line.sdc; \
	$(call handoff_expect_failure,read-back of a top SDC that lost one continued line,lost_line, \
	  lost_line.sdc does not read back,handoff-read-back HANDOFF_READ_BACK_SDC=$(HANDOFF_TEST)/lost_line.sdc); \
	for file in 6_final.odb 6_final.gds 6_final.v 6_final.spef; do touch $(HANDOFF_TEST)/results/$$file; done; \
	cp $(TOP_ABSTRACTS)/dtl_lane.lef $(HANDOFF_TEST)/views/; \
	for corner in $(HANDOFF_CORNERS); do touch $(HANDOFF_TEST)/views/dtl_lane_$$corner.lib; done; \
	touch -d '1 hour ago' $(HANDOFF_TEST)/results/*; \
	echo "== guard inputs check on a lane with its views"; \
	$(MAKE) --no-print-directory -C $(TOP_ROOT) handoff-inputs-guard \
	  HANDOFF_GUARD_RESULTS=$(HANDOFF_TEST)/results HANDOFF_GUARD_VIEWS=$(HANDOFF_TEST)/views || failed=1; \
	cp -p $(HANDOFF_TEST)/views/* $(HANDOFF_TEST)/stale/; \
	touch -d '2 hours ago' $(HANDOFF_TEST)/stale/dtl_lane_typ.lib; \
	$(call handoff_expect_failure,guard inputs check on a stale view,stale, \
	  dtl_lane_typ.lib is older than,handoff-inputs-guard HANDOFF_GUARD_RESULTS=$(HANDOFF_TEST)/results \
	  HANDOFF_GUARD_VIEWS=$(HANDOFF_TEST)/stale); \
	awk '/^  PIN core_clk/ {pin = 1} pin && /RECT/ && !moved {$$2 += 0.048; $$4 += 0.048; moved = 1} {print}' \
	  $(TOP_ABSTRACTS)/dtl_lane.lef > $(HANDOFF_TEST)/views/dtl_lane.lef; \
	$(call handoff_expect_failure,guard inputs check on a lane with core_clk moved,moved, \
	  outline or pins differ,handoff-inputs-guard HANDOFF_GUARD_RESULTS=$(HANDOFF_TEST)/results \
	  HANDOFF_GUARD_VIEWS=$(HANDOFF_TEST)/views); \
	if [ $$failed -ne 0 ]; then echo "FAIL: test-handoff"; exit 1; fi; \
	echo "PASS: test-handoff"
