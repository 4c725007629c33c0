# RELEASE 1.5: HOLD_BASE BY A METAL-ONLY CHANGE
# A new configuration field, made from spare cells on release 1.4's routed
# top by a scripted stage that adds, removes, resizes and moves no cell. The
# RTL, model and bench change by patches on top of release 1.2's, and the
# spare slice of release 1.4 sits under the top unchanged.
HOLD_BASE_TOP := sumbe_acc_hold_base
HOLD_BASE_BUILD = $(BUILD)/$(HOLD_BASE_TOP)
HOLD_BASE_SRC = $(HOLD_BASE_BUILD)/src
HOLD_BASE_STAMPS = $(HOLD_BASE_BUILD)/stamps
HOLD_BASE_PATCHES := $(GATED_PATCHES) eco/hold_base.patch eco/hold_base_bench.patch

.PHONY: hold-base hold-base-src

hold-base:
	$(call level_make,sumbe_acc,spare-views)
	$(call level_make,sumbe_acc,hold-base-views)

# PATCHED SOURCES
hold-base-src: $(HOLD_BASE_STAMPS)/src.done
$(HOLD_BASE_STAMPS)/src.hash: FORCE
	@mkdir -p $(@D)
	@{ cat $(HOLD_BASE_PATCHES); find $(ECO_COPIED) -type f | sort | xargs cat; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "hold_base sources: inputs changed"; fi

$(HOLD_BASE_STAMPS)/src.done: $(HOLD_BASE_STAMPS)/src.hash
	rm -rf $(HOLD_BASE_SRC)
	mkdir -p $(HOLD_BASE_SRC)
	cp -r $(ECO_COPIED) $(HOLD_BASE_SRC)/
	for patch in $(HOLD_BASE_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(HOLD_BASE_SRC) < $$patch || exit 1; done
	cp $< $@
