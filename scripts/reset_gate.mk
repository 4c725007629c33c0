# RELEASE 1.6: RESET GATE AND CLOCK TRUNKS
# The gates on west_ready and the east outputs also take the synchronizer's
# output, and every clock net above the leaf buffers runs on its trunk
# layers. The RTL and bench change by patches on top of release 1.5's.
RESET_GATE_TOP := sumbe_acc_reset_gate
RESET_GATE_BUILD = $(BUILD)/$(RESET_GATE_TOP)
RESET_GATE_SRC = $(RESET_GATE_BUILD)/src
RESET_GATE_STAMPS = $(RESET_GATE_BUILD)/stamps
RESET_GATE_PATCHES := $(HOLD_BASE_PATCHES) eco/reset_gate.patch eco/reset_gate_bench.patch

.PHONY: reset-gate-src

# PATCHED SOURCES
reset-gate-src: $(RESET_GATE_STAMPS)/src.done
$(RESET_GATE_STAMPS)/src.hash: FORCE
	@mkdir -p $(@D)
	@{ cat $(RESET_GATE_PATCHES); find $(ECO_COPIED) -type f | sort | xargs cat; } | sha256sum > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; echo "reset gate sources: inputs changed"; fi

$(RESET_GATE_STAMPS)/src.done: $(RESET_GATE_STAMPS)/src.hash
	rm -rf $(RESET_GATE_SRC)
	mkdir -p $(RESET_GATE_SRC)
	cp -r $(ECO_COPIED) $(RESET_GATE_SRC)/
	for patch in $(RESET_GATE_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(RESET_GATE_SRC) < $$patch || exit 1; done
	cp $< $@

# TRUNKS THAT FAIL
# The trunk check on a start DEF lists the trunks that a stage routes again.
# The check fails there by design, so only a missing verdict stops the rule.
# $(1): log, $(2): start DEF
define trunk_start_log
	mkdir -p $(dir $(1))
	CHECK_DEF=$(2) CHECK_LEFS="$(CHECK_LEFS)" $(OPENROAD) -no_init -threads 4 -exit scripts/check_trunks.tcl > $(1).partial 2>&1 || true
	grep -E '^CHECK (PASS|FAIL)$$' $(1).partial
	grep -E '^FAIL trunk|clock network' $(1).partial
	mv $(1).partial $(1)
endef

TRUNK_STAGE_VARS = TRUNK_LAYERS_ECO_TCL=$(CURDIR)/tools/eco/trunk_layers.tcl TRUNK_REROUTE_TCL=$(CURDIR)/flow/trunks.tcl \
  SPARE_LAYOUT_TCL=$(CURDIR)/tools/eco/spare.tcl

TRUNK_SLICE := acc_slice_trunk
TRUNK_SLICE_BUILD = $(BUILD)/$(TRUNK_SLICE)

ifeq ($(LEVEL),acc_slice)

# SLICE
# Release 1.4's spare slice, with its failing trunks routed again.
TRUNK_SLICE_RESULTS = $(TRUNK_SLICE_BUILD)/results/asap7/$(DESIGN_NICKNAME)/base
TRUNK_SLICE_MAKE = $(LAYOUT_MAKE) WORK_HOME=$(TRUNK_SLICE_BUILD)
.PHONY: trunk-layout trunk-views trunk-handoff

$(TRUNK_SLICE_BUILD)/start_trunks.log: $(SPARE_SLICE_BUILD)/stamps/layout.done scripts/check_trunks.tcl
	$(call trunk_start_log,$@,$(SPARE_SLICE_BUILD)/final.def)

TRUNK_SLICE_INPUTS = $(TRUNK_SLICE_BUILD)/start_trunks.log flow/acc_slice/trunks.tcl flow/trunks.tcl tools/eco/trunk_layers.tcl \
  tools/eco/spare.tcl tools/extract.tcl $(SPARE_SLICE_BUILD)/stamps/layout.done
$(TRUNK_SLICE_BUILD)/stamps/layout.hash: $(TRUNK_SLICE_BUILD)/start_trunks.log FORCE
	@mkdir -p $(@D)
	@cat $(TRUNK_SLICE_INPUTS) | sha256sum > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; echo "slice trunks: inputs changed"; fi

trunk-layout: $(TRUNK_SLICE_BUILD)/stamps/layout.done
$(TRUNK_SLICE_BUILD)/stamps/layout.done: $(TRUNK_SLICE_BUILD)/stamps/layout.hash
	rm -rf $(TRUNK_SLICE_BUILD)/results $(TRUNK_SLICE_BUILD)/objects $(TRUNK_SLICE_BUILD)/logs
	mkdir -p $(TRUNK_SLICE_RESULTS)
	$(TRUNK_SLICE_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/acc_slice/trunks.tcl RUN_LOG_NAME_STEM=5_trunks \
	  ECO_START_ODB=$(SPARE_SLICE_RESULTS)/6_final.odb ECO_START_SDC=$(SPARE_SLICE_RESULTS)/6_final.sdc \
	  TRUNK_START_LOG=$(TRUNK_SLICE_BUILD)/start_trunks.log $(TRUNK_STAGE_VARS)
	test -f $(TRUNK_SLICE_RESULTS)/5_route.odb
	$(TRUNK_SLICE_MAKE) do-finish do-gds
	cp $(TRUNK_SLICE_RESULTS)/6_final.def $(TRUNK_SLICE_BUILD)/final.def
	cp $(TRUNK_SLICE_RESULTS)/6_final.gds $(TRUNK_SLICE_BUILD)/final.gds
	cp $(TRUNK_SLICE_RESULTS)/6_final.v $(TRUNK_SLICE_BUILD)/final.v
	cp $< $@

# The slice's abstract must equal release 1.2's line for line, so that the
# top takes the new slice as it is.
trunk-views: $(TRUNK_SLICE_BUILD)/stamps/views.done
$(TRUNK_SLICE_BUILD)/stamps/views.done: $(TRUNK_SLICE_BUILD)/stamps/layout.done flow/views.tcl tools/extract.tcl $(SDC_FILE)
	mkdir -p $(TRUNK_SLICE_BUILD)/views
	$(MAKE) --no-print-directory LEVEL=acc_slice LEVEL_BUILD=$(TRUNK_SLICE_BUILD) eco-view-sessions
	@if cmp -s $(GATED_BUILD)/views/acc_slice.lef $(TRUNK_SLICE_BUILD)/views/acc_slice.lef; then \
	  echo "PASS abstract: $(TRUNK_SLICE) equals release 1.2's acc_slice.lef"; \
	else \
	  diff $(GATED_BUILD)/views/acc_slice.lef $(TRUNK_SLICE_BUILD)/views/acc_slice.lef | head -20; \
	  echo "FAIL abstract: $(TRUNK_SLICE) differs from release 1.2's acc_slice.lef"; exit 1; \
	fi
	cp $< $@

trunk-handoff: trunk-views
	$(call level_make,acc_slice,LEVEL_BUILD=$(TRUNK_SLICE_BUILD) HANDOFF_DIR=$(HANDOFF)/$(TRUNK_SLICE) \
	  HANDOFF_WORK=$(HANDOFF)/work/$(TRUNK_SLICE) handoff-level)

endif

ifeq ($(LEVEL),sumbe_acc)

# SYNTHESIS
# The patched RTL with release 1.0's settings, over the new slice's views:
# the reference that sign-off proves the changed top equal to.
RESET_GATE_VERILOG_FILES = $(patsubst $(abspath rtl)/%,$(RESET_GATE_SRC)/rtl/%,$(VERILOG_FILES))
RESET_GATE_SLICE_LIBS = $(TRUNK_SLICE_BUILD)/views/acc_slice_slow.lib
.PHONY: reset-gate-synth reset-gate-layout reset-gate-views reset-gate-handoff
reset-gate-synth: $(RESET_GATE_STAMPS)/synth.done
$(RESET_GATE_STAMPS)/synth.done: $(RESET_GATE_STAMPS)/src.done $(TRUNK_SLICE_BUILD)/stamps/views.done
	$(call synthesize,$(RESET_GATE_BUILD)/synth,$(RESET_GATE_VERILOG_FILES),$(RESET_GATE_SLICE_LIBS),$(ADDITIONAL_LEFS))
	cp $(RESET_GATE_BUILD)/synth/netlist.v $(RESET_GATE_BUILD)/synth.v
	sha256sum $(RESET_GATE_BUILD)/synth.v > $@

# LAYOUT
# The edit runs on release 1.5's final database over the new slice's views,
# and then goes through the main flow's final report and GDS merge. The gate
# is the NAND2 of the spare group beside the west port.
RESET_GATE_SPARE := spare_west_nand0
RESET_GATE_GROUP := west
RESET_GATE_RESULTS = $(RESET_GATE_BUILD)/results/asap7/$(DESIGN_NICKNAME)/base
RESET_GATE_LIBS = ADDITIONAL_SLOW_LIBS=$(TRUNK_SLICE_BUILD)/views/acc_slice_slow.lib \
  ADDITIONAL_FAST_LIBS=$(TRUNK_SLICE_BUILD)/views/acc_slice_fast.lib \
  ADDITIONAL_TYPICAL_LIBS=$(TRUNK_SLICE_BUILD)/views/acc_slice_typical.lib \
  ADDITIONAL_LIBS=$(TRUNK_SLICE_BUILD)/views/acc_slice_slow.lib
RESET_GATE_MAKE = $(LAYOUT_MAKE) WORK_HOME=$(RESET_GATE_BUILD) $(RESET_GATE_LIBS) \
  ADDITIONAL_GDS=$(TRUNK_SLICE_BUILD)/final.gds

$(RESET_GATE_BUILD)/start_trunks.log: $(HOLD_BASE_STAMPS)/layout.done scripts/check_trunks.tcl
	$(call trunk_start_log,$@,$(HOLD_BASE_BUILD)/final.def)

RESET_GATE_INPUTS = $(RESET_GATE_BUILD)/start_trunks.log flow/sumbe_acc/reset_gate.tcl flow/trunks.tcl \
  tools/eco/trunk_layers.tcl tools/eco/spare.tcl tools/extract.tcl $(HOLD_BASE_STAMPS)/layout.done \
  $(TRUNK_SLICE_BUILD)/stamps/views.done
$(RESET_GATE_STAMPS)/layout.hash: $(RESET_GATE_BUILD)/start_trunks.log FORCE
	@mkdir -p $(@D)
	@{ cat $(RESET_GATE_INPUTS); echo $(RESET_GATE_SPARE) $(RESET_GATE_GROUP); } | sha256sum > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; echo "reset gate layout: inputs changed"; fi

reset-gate-layout: $(RESET_GATE_STAMPS)/layout.done
$(RESET_GATE_STAMPS)/layout.done: $(RESET_GATE_STAMPS)/layout.hash
	rm -rf $(RESET_GATE_BUILD)/results $(RESET_GATE_BUILD)/objects $(RESET_GATE_BUILD)/logs
	mkdir -p $(RESET_GATE_RESULTS)
	$(RESET_GATE_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/sumbe_acc/reset_gate.tcl RUN_LOG_NAME_STEM=5_reset_gate \
	  ECO_START_ODB=$(HOLD_BASE_RESULTS)/6_final.odb ECO_START_SDC=$(HOLD_BASE_RESULTS)/6_final.sdc \
	  TRUNK_START_LOG=$(RESET_GATE_BUILD)/start_trunks.log RESET_GATE_SPARE=$(RESET_GATE_SPARE) \
	  RESET_GATE_GROUP=$(RESET_GATE_GROUP) RESET_GATE_USED=$(HOLD_BASE_BUILD)/spare_edits.tsv $(TRUNK_STAGE_VARS)
	test -f $(RESET_GATE_RESULTS)/5_route.odb
	$(RESET_GATE_MAKE) do-finish do-gds
	cp $(RESET_GATE_RESULTS)/6_final.def $(RESET_GATE_BUILD)/final.def
	cp $(RESET_GATE_RESULTS)/6_final.gds $(RESET_GATE_BUILD)/final.gds
	cp $(RESET_GATE_RESULTS)/6_final.v $(RESET_GATE_BUILD)/final.v
	cp $(RESET_GATE_RESULTS)/5_spare_edits.tsv $(RESET_GATE_BUILD)/spare_edits.tsv
	cp $< $@

# VIEWS AND HAND-OFF
RESET_GATE_VARS = LEVEL_BUILD=$(RESET_GATE_BUILD) LAYOUT_RESULTS=$(RESET_GATE_RESULTS) \
  HANDOFF_DIR=$(HANDOFF)/$(RESET_GATE_TOP) HANDOFF_WORK=$(HANDOFF)/work/$(RESET_GATE_TOP) $(RESET_GATE_LIBS)
reset-gate-views: $(RESET_GATE_STAMPS)/views.done $(RESET_GATE_STAMPS)/synth.done
$(RESET_GATE_STAMPS)/views.done: $(RESET_GATE_STAMPS)/layout.done flow/views.tcl tools/extract.tcl $(SDC_FILE)
	mkdir -p $(RESET_GATE_BUILD)/views
	$(MAKE) --no-print-directory LEVEL=sumbe_acc $(RESET_GATE_VARS) eco-view-sessions
	cp $< $@

reset-gate-handoff: reset-gate-views
	$(call level_make,sumbe_acc,$(RESET_GATE_VARS) handoff-level)

endif

# PICTURE
# The used spare and the rerouted nets of release 1.6 over the whole top
# (runs/sumbe_acc_reset_gate_change.png). The edit list keeps only the
# lines that release 1.6 adds to release 1.5's.
.PHONY: reset-gate-picture
reset-gate-picture:
	awk 'NR == FNR { earlier[$$0] = 1; next } !($$0 in earlier)' build/sumbe_acc_hold_base/spare_edits.tsv \
	  build/sumbe_acc_reset_gate/spare_edits.tsv > build/sumbe_acc_reset_gate/release_edits.tsv
	python3 scripts/hold_base_picture.py --start build/sumbe_acc_hold_base/final.def \
	  --def build/sumbe_acc_reset_gate/final.def --edits build/sumbe_acc_reset_gate/release_edits.tsv \
	  --lef $(foreach vt,R SL L,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  --macro-lef build/acc_slice_trunk/views/acc_slice.lef --scale 2 --out build/sumbe_acc_reset_gate_change.png
