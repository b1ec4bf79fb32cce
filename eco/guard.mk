# Patched sources of the guard revision

GUARD_PATCHED ?= build/eco/guard
GUARD_RTL_PATCH ?= eco/guard/rtl.patch
GUARD_BENCH_PATCH ?= $(wildcard eco/guard/bench.patch)

GUARD_RTL_FILES := $(shell find rtl -type f | LC_ALL=C sort)
GUARD_TB_FILES := $(shell find tb -type f | LC_ALL=C sort)

.PHONY: guard-rtl guard-tb guard-sources

guard-rtl: $(GUARD_PATCHED)/rtl.stamp

guard-tb: $(GUARD_PATCHED)/tb.stamp

guard-sources: guard-rtl guard-tb

# Copy one source folder and apply its patch, if it has one. The copy is
# built aside and moved in only when the patch applies without fuzz or
# rejects.
define guard_copy
@echo "guard: copying $(GUARD_FOLDER)/ to $(GUARD_PATCHED)/$(GUARD_FOLDER)"
@rm -rf $@ $(GUARD_PATCHED)/$(GUARD_FOLDER) $(GUARD_PATCHED)/$(GUARD_FOLDER).work $(GUARD_PATCHED)/$(GUARD_FOLDER).rej
@mkdir -p $(GUARD_PATCHED)/$(GUARD_FOLDER).work
@cp -r $(GUARD_FOLDER) $(GUARD_PATCHED)/$(GUARD_FOLDER).work/
$(if $(GUARD_PATCH),@echo "guard: applying $(GUARD_PATCH)")
$(if $(GUARD_PATCH),@grep -q '^@@ ' $(GUARD_PATCH) || { echo "guard: $(GUARD_PATCH) holds no hunk"; exit 1; })
$(if $(GUARD_PATCH),@patch -d $(GUARD_PATCHED)/$(GUARD_FOLDER).work -p1 --batch --forward --fuzz=0 \
  --no-backup-if-mismatch --reject-file=$(abspath $(GUARD_PATCHED))/$(GUARD_FOLDER).rej < $(GUARD_PATCH) \
  || { echo "guard: $(GUARD_PATCH) does not apply cleanly"; exit 1; })
@[ "$$(ls $(GUARD_PATCHED)/$(GUARD_FOLDER).work)" = "$(GUARD_FOLDER)" ] \
  || { echo "guard: $(GUARD_PATCH) touches files outside $(GUARD_FOLDER)/"; exit 1; }
@mv $(GUARD_PATCHED)/$(GUARD_FOLDER).work/$(GUARD_FOLDER) $(GUARD_PATCHED)/$(GUARD_FOLDER)
@rmdir $(GUARD_PATCHED)/$(GUARD_FOLDER).work
@touch $@
endef

# Record the inputs of each copy. The list is rewritten only when it
# changes, so that a removed source or patch rebuilds the copy as well.
$(GUARD_PATCHED)/rtl.inputs: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(GUARD_RTL_PATCH) $(GUARD_RTL_FILES) | cmp -s - $@ \
	  || printf '%s\n' $(GUARD_RTL_PATCH) $(GUARD_RTL_FILES) > $@

$(GUARD_PATCHED)/tb.inputs: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(GUARD_BENCH_PATCH) $(GUARD_TB_FILES) | cmp -s - $@ \
	  || printf '%s\n' $(GUARD_BENCH_PATCH) $(GUARD_TB_FILES) > $@

$(GUARD_PATCHED)/rtl.stamp: GUARD_FOLDER := rtl
$(GUARD_PATCHED)/rtl.stamp: GUARD_PATCH := $(GUARD_RTL_PATCH)
$(GUARD_PATCHED)/rtl.stamp: $(GUARD_PATCHED)/rtl.inputs $(GUARD_RTL_PATCH) $(GUARD_RTL_FILES)
	$(guard_copy)

$(GUARD_PATCHED)/tb.stamp: GUARD_FOLDER := tb
$(GUARD_PATCHED)/tb.stamp: GUARD_PATCH := $(GUARD_BENCH_PATCH)
$(GUARD_PATCHED)/tb.stamp: $(GUARD_PATCHED)/tb.inputs $(GUARD_BENCH_PATCH) $(GUARD_TB_FILES)
	$(guard_copy)

FORCE:
