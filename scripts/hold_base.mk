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
	@{ cat $(HOLD_BASE_PATCHES); find $(ECO_COPIED) -type f | sort | xargs cat; } | sha256sum > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; echo "hold_base sources: inputs changed"; fi

$(HOLD_BASE_STAMPS)/src.done: $(HOLD_BASE_STAMPS)/src.hash
	rm -rf $(HOLD_BASE_SRC)
	mkdir -p $(HOLD_BASE_SRC)
	cp -r $(ECO_COPIED) $(HOLD_BASE_SRC)/
	for patch in $(HOLD_BASE_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(HOLD_BASE_SRC) < $$patch || exit 1; done
	cp $< $@

ifeq ($(LEVEL),sumbe_acc)

# SYNTHESIS
# The patched RTL with release 1.0's settings, over the spare slice's
# views: the reference that sign-off proves the changed top equal to.
HOLD_BASE_VERILOG_FILES = $(patsubst $(abspath rtl)/%,$(HOLD_BASE_SRC)/rtl/%,$(VERILOG_FILES))
HOLD_BASE_SLICE_LIBS = $(SPARE_SLICE_BUILD)/views/acc_slice_slow.lib
.PHONY: hold-base-synth hold-base-plan hold-base-layout hold-base-views hold-base-handoff
hold-base-synth: $(HOLD_BASE_STAMPS)/synth.done
$(HOLD_BASE_STAMPS)/synth.done: $(HOLD_BASE_STAMPS)/src.done $(SPARE_SLICE_BUILD)/stamps/views.done
	$(call synthesize,$(HOLD_BASE_BUILD)/synth,$(HOLD_BASE_VERILOG_FILES),$(HOLD_BASE_SLICE_LIBS),$(ADDITIONAL_LEFS))
	cp $(HOLD_BASE_BUILD)/synth/netlist.v $(HOLD_BASE_BUILD)/synth.v
	sha256sum $(HOLD_BASE_BUILD)/synth.v > $@

# PLAN
# The nets, pins and spares of the change, found by function in release
# 1.4's routed netlist. The spares come from the configuration group first,
# then the spine groups nearest it.
HOLD_BASE_GROUPS := config b06 a06 b07
HOLD_BASE_PLAN = $(HOLD_BASE_BUILD)/plan.tcl
hold-base-plan: $(HOLD_BASE_PLAN)
$(HOLD_BASE_PLAN): $(SPARE_TOP_BUILD)/stamps/layout.done scripts/hold_base_plan.py scripts/eco_cone.py scripts/spare_plan.py
	mkdir -p $(HOLD_BASE_BUILD)
	python3 scripts/hold_base_plan.py --netlist $(SPARE_TOP_BUILD)/final.v --def $(SPARE_TOP_BUILD)/final.def \
	  --lef $(SYNTH_LEFS) $(ADDITIONAL_LEFS) --liberty $(SYNTH_CELL_LIBS) \
	  --leaves $(SPARE_TOP_RESULTS)/5_spare_leaves.txt --group-order $(HOLD_BASE_GROUPS) --out $@.partial \
	  | tee $(HOLD_BASE_BUILD)/plan.log
	mv $@.partial $@

# LAYOUT
# The edit runs on release 1.4's final database over the spare slice's
# views, and then goes through the main flow's final report and GDS merge.
HOLD_BASE_RESULTS = $(HOLD_BASE_BUILD)/results/asap7/$(DESIGN_NICKNAME)/base
HOLD_BASE_MAKE = $(LAYOUT_MAKE) WORK_HOME=$(HOLD_BASE_BUILD) $(SPARE_TOP_LIBS) \
  ADDITIONAL_GDS=$(SPARE_SLICE_BUILD)/final.gds
HOLD_BASE_INPUTS = $(HOLD_BASE_PLAN) flow/sumbe_acc/hold_base.tcl tools/eco/spare.tcl tools/extract.tcl \
  $(SPARE_TOP_BUILD)/stamps/layout.done
$(HOLD_BASE_STAMPS)/layout.hash: $(HOLD_BASE_PLAN) FORCE
	@mkdir -p $(@D)
	@cat $(HOLD_BASE_INPUTS) | sha256sum > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; echo "hold_base layout: inputs changed"; fi

hold-base-layout: $(HOLD_BASE_STAMPS)/layout.done
$(HOLD_BASE_STAMPS)/layout.done: $(HOLD_BASE_STAMPS)/layout.hash
	rm -rf $(HOLD_BASE_BUILD)/results $(HOLD_BASE_BUILD)/objects $(HOLD_BASE_BUILD)/logs
	mkdir -p $(HOLD_BASE_RESULTS)
	$(HOLD_BASE_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/sumbe_acc/hold_base.tcl RUN_LOG_NAME_STEM=5_hold_base \
	  ECO_START_ODB=$(SPARE_TOP_RESULTS)/6_final.odb ECO_START_SDC=$(SPARE_TOP_RESULTS)/6_final.sdc \
	  HOLD_BASE_PLAN=$(HOLD_BASE_PLAN) SPARE_LAYOUT_TCL=$(CURDIR)/tools/eco/spare.tcl
	test -f $(HOLD_BASE_RESULTS)/5_route.odb
	$(HOLD_BASE_MAKE) do-finish do-gds
	cp $(HOLD_BASE_RESULTS)/6_final.def $(HOLD_BASE_BUILD)/final.def
	cp $(HOLD_BASE_RESULTS)/6_final.gds $(HOLD_BASE_BUILD)/final.gds
	cp $(HOLD_BASE_RESULTS)/6_final.v $(HOLD_BASE_BUILD)/final.v
	cp $(HOLD_BASE_RESULTS)/5_spare_edits.tsv $(HOLD_BASE_BUILD)/spare_edits.tsv
	cp $< $@

# VIEWS AND HAND-OFF
HOLD_BASE_VARS = LEVEL_BUILD=$(HOLD_BASE_BUILD) LAYOUT_RESULTS=$(HOLD_BASE_RESULTS) \
  HANDOFF_DIR=$(HANDOFF)/$(HOLD_BASE_TOP) HANDOFF_WORK=$(HANDOFF)/work/$(HOLD_BASE_TOP) $(SPARE_TOP_LIBS)
hold-base-views: $(HOLD_BASE_STAMPS)/views.done $(HOLD_BASE_STAMPS)/synth.done
$(HOLD_BASE_STAMPS)/views.done: $(HOLD_BASE_STAMPS)/layout.done flow/views.tcl tools/extract.tcl $(SDC_FILE)
	mkdir -p $(HOLD_BASE_BUILD)/views
	$(MAKE) --no-print-directory LEVEL=sumbe_acc $(HOLD_BASE_VARS) eco-view-sessions
	cp $< $@

hold-base-handoff: hold-base-views
	$(call level_make,sumbe_acc,$(HOLD_BASE_VARS) handoff-level)

endif

# PICTURE
# The change's region with the used spares and the rerouted nets
# (runs/sumbe_acc_hold_base_change.png), drawn by scripts/hold_base_picture.py.
.PHONY: hold-base-picture
hold-base-picture:
	python3 scripts/hold_base_picture.py --start build/sumbe_acc_spare/final.def \
	  --def build/sumbe_acc_hold_base/final.def --edits build/sumbe_acc_hold_base/spare_edits.tsv \
	  --lef $(foreach vt,R SL L,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  --macro-lef build/acc_slice_spare/views/acc_slice.lef --scale 4 --out build/sumbe_acc_hold_base_change.png
