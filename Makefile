# Perpignan-DTL build

SHELL := /bin/bash
.DEFAULT_GOAL := all

LEVELS := dtl_lane dtl_decode dtl_top

-include flow/flow.mk
-include flow/top.mk
-include flow/handoff.mk
-include scripts/checks.mk
-include model/model.mk
-include eco/guard.mk
-include eco/eco.mk

.PHONY: all ci bench lock clean picture signoff

all: place

# Check the locked limits and each level's design and bench
bench:
	@for level in $(LEVELS); do \
	  echo "== bench $$level"; \
	  signoff run signoff/$$level.toml --only lock,design,bench,mutants --out build/signoff/$$level.bench || exit 1; \
	done

lock:
	signoff lock

# Run what CI runs: benches and mutants, the lane through global placement,
# early sign-off at every level and the floorplan check
ci:
	scripts/ci.sh

clean:
	rm -rf build/*

# Every level from its RTL to GDS, then the guard revision's ECO on the routed
# lane with its patched RTL and bench (which the guard levels' runs read), the
# hand-off views of both revisions, a release run of sign-off (signoff run
# --release: every check, and nothing may be open) of each level of both
# revisions in both speed grades, and the project's own checks on the routed
# databases. The base partitions' runs start with the top's layout, the guard
# lane's once its ECO is done, and the tops' runs go on beside the project's
# checks, so that the whole target keeps within 15 threads. It fails at the
# end if any part failed.
SIGNOFF_PARTITIONS := dtl_lane dtl_decode dtl_lane_1250 dtl_decode_1250
SIGNOFF_GUARD := dtl_lane_guard dtl_lane_guard_1250
SIGNOFF_TOPS := dtl_top dtl_top_guard dtl_top_1250 dtl_top_guard_1250

signoff:
	$(MAKE) -j 2 lane-final decode-final
	$(MAKE) abstracts
	@failed=""; mkdir -p build/signoff; \
	pids=""; for level in $(SIGNOFF_PARTITIONS); do \
	  signoff run signoff/$$level.toml --release -j 2 --out build/signoff/$$level > build/signoff_$$level.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	( $(MAKE) lane-guard abstracts-guard guard-sources > build/lane_guard.log 2>&1 || exit 1; \
	  for level in $(SIGNOFF_GUARD); do \
	    signoff run signoff/$$level.toml --release -j 2 --out build/signoff/$$level > build/signoff_$$level.log 2>&1 & \
	  done; \
	  wait_failed=0; for job in $$(jobs -p); do wait $$job || wait_failed=1; done; exit $$wait_failed ) & \
	guard_pid=$$!; \
	$(MAKE) top-place top-cts top-route top-final || failed="$$failed top"; \
	for pid in $$pids; do wait $$pid || failed="$$failed partition-signoff"; done; \
	wait $$guard_pid || failed="$$failed lane-guard"; \
	tail -n 3 build/lane_guard.log $(foreach level,$(SIGNOFF_PARTITIONS) $(SIGNOFF_GUARD),build/signoff_$(level).log); \
	$(MAKE) handoff || failed="$$failed handoff"; \
	pids=""; for level in $(SIGNOFF_TOPS); do \
	  signoff run signoff/$$level.toml --release -j 3 --out build/signoff/$$level > build/signoff_$$level.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	$(MAKE) checks CHECK_STAGE=6_final || failed="$$failed checks"; \
	$(MAKE) checks-guard CHECK_STAGE=6_final || failed="$$failed checks-guard"; \
	$(MAKE) test-checks CHECK_STAGE=6_final || failed="$$failed test-checks"; \
	for pid in $$pids; do wait $$pid || failed="$$failed top-signoff"; done; \
	tail -n 3 $(foreach level,$(SIGNOFF_TOPS),build/signoff_$(level).log); \
	$(MAKE) power-summary || failed="$$failed power-summary"; \
	if [ -n "$$failed" ]; then echo "FAIL: signoff:$$failed"; exit 1; fi; \
	echo "PASS: signoff"

# Layout picture of the routed top and its partitions, without fill and taps
picture:
	PICTURE_ODB=build/flow/dtl_top/results/asap7/dtl_top/base/6_final.odb \
	PICTURE_LANE_ODB=build/flow/dtl_lane/results/asap7/dtl_lane/base/6_final.odb \
	PICTURE_DECODE_ODB=build/flow/dtl_decode/results/asap7/dtl_decode/base/6_final.odb \
	PICTURE_BOXES=build/picture_boxes.txt \
	  openroad -no_init -no_splash -exit -threads 1 scripts/layout_picture.tcl
	PICTURE_BOXES=build/picture_boxes.txt PICTURE_PNG=doc/images/dtl_top_routed.png \
	  klayout -zz -r scripts/layout_picture.py
