# Hand-off views

# Views of the routed top, one OpenROAD session for each corner as for the
# partitions
TOP_RESULTS := $(TOP_WORK)/results/asap7/dtl_top/base
HANDOFF := $(TOP_ROOT)/build/handoff

.PHONY: top-abstracts handoff
top-abstracts:
	@mkdir -p $(HANDOFF)/dtl_top
	@for corner in slow typ fast; do \
	  echo "== dtl_top $$corner views from 6_final"; \
	  $(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/scripts/top_abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    ABSTRACT_ODB=$(TOP_RESULTS)/6_final.odb ABSTRACT_SDC=$(TOP_RESULTS)/6_final.sdc \
	    ABSTRACT_DIR=$(HANDOFF)/dtl_top ABSTRACT_CORNER=$$corner \
	    TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(TOP_ABSTRACTS)/dtl_lane_typ.lib $(TOP_ABSTRACTS)/dtl_decode_typ.lib' \
	    ABSTRACT_WRITE_LEF=$$([ $$corner = slow ] && echo 1 || echo 0) || exit 1; \
	done

# Hand-off views of every level: GDS, LEF, Liberty for each corner, netlist,
# SPEF and the constraints of both modes
handoff: top-abstracts
	@for level in dtl_lane dtl_decode dtl_top; do \
	  results=$(TOP_ROOT)/build/flow/$$level/results/asap7/$$level/base; \
	  mkdir -p $(HANDOFF)/$$level; \
	  echo "== hand-off views of $$level in $(HANDOFF)/$$level"; \
	  cp $$results/6_final.gds $$results/6_final.v $$results/6_final.spef $(HANDOFF)/$$level/ || exit 1; \
	  if [ $$level != dtl_top ]; then \
	    cp $(TOP_ABSTRACTS)/$$level.lef $(TOP_ABSTRACTS)/$${level}_slow.lib $(TOP_ABSTRACTS)/$${level}_typ.lib \
	      $(TOP_ABSTRACTS)/$${level}_fast.lib $(HANDOFF)/$$level/ || exit 1; \
	    cp $(TOP_ROOT)/flow/constraints/dtl_partition.sdc $(HANDOFF)/$$level/ || exit 1; \
	  else \
	    cp $(TOP_ROOT)/flow/constraints/dtl_top.common.sdc $(HANDOFF)/$$level/ || exit 1; \
	  fi; \
	  cp $(TOP_ROOT)/flow/constraints/$$level.func.sdc $(TOP_ROOT)/flow/constraints/$$level.shift.sdc \
	    $(HANDOFF)/$$level/ || exit 1; \
	  ls $(HANDOFF)/$$level; \
	done
