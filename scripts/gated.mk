# RELEASE 1.2: GATED REGISTER-FILE CLOCKS
# Release 1.0's routed slice stays as it is. The register files' clock gates
# come as a patch to a copy of the sources, on top of release 1.1's patches,
# and as a scripted stage on the frozen slice's routed database. The top is
# release 1.1's routed top, unchanged, with the new slice merged into its GDS.
GATED_SLICE := acc_slice_gated
GATED_TOP := sumbe_acc_gated
GATED_BUILD = $(BUILD)/$(GATED_SLICE)
GATED_TOP_BUILD = $(BUILD)/$(GATED_TOP)
GATED_SRC = $(GATED_BUILD)/src
GATED_STAMPS = $(GATED_BUILD)/stamps
GATED_PATCHES := eco/acc_config.patch eco/bench.patch eco/acc_sram_gate.patch eco/gate_bench.patch

.PHONY: gated gated-src gated-synth gated-layout gated-views gated-lef-check gated-handoff gated-top gated-top-views gated-top-handoff gated-checks

gated:
	$(call level_make,acc_slice,views)
	$(call level_make,acc_slice,gated-views)
	$(call level_make,sumbe_acc,eco)
	$(call level_make,sumbe_acc,gated-top)

# PATCHED SOURCES
gated-src: $(GATED_STAMPS)/src.done
$(GATED_STAMPS)/src.hash: FORCE
	@mkdir -p $(@D)
	@{ cat $(GATED_PATCHES); find $(ECO_COPIED) -type f | sort | xargs cat; } | sha256sum > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; echo "gated sources: inputs changed"; fi

$(GATED_STAMPS)/src.done: $(GATED_STAMPS)/src.hash
	rm -rf $(GATED_SRC)
	mkdir -p $(GATED_SRC)
	cp -r $(ECO_COPIED) $(GATED_SRC)/
	for patch in $(GATED_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(GATED_SRC) < $$patch || exit 1; done
	cp $< $@

ifeq ($(LEVEL),acc_slice)

FROZEN_SLICE = $(BUILD)/acc_slice
FROZEN_SLICE_RESULTS = $(FROZEN_SLICE)/results/asap7/$(DESIGN_NICKNAME)/base

# SYNTHESIS
# The patched slice with release 1.0's settings. Its netlist names the gates
# that the layout adds, and is the reference that sign-off proves the
# result equal to.
GATED_VERILOG_FILES = $(patsubst $(abspath rtl)/%,$(GATED_SRC)/rtl/%,$(VERILOG_FILES))
gated-synth: $(GATED_STAMPS)/synth.done
$(GATED_STAMPS)/synth.done: $(GATED_STAMPS)/src.done $(FROZEN_SLICE)/stamps/synth.done
	$(call synthesize,$(GATED_BUILD)/synth,$(GATED_VERILOG_FILES),$(ADDITIONAL_LIBS),$(ADDITIONAL_LEFS))
	cp $(GATED_BUILD)/synth/netlist.v $(GATED_BUILD)/synth.v
	sha256sum $(GATED_BUILD)/synth.v > $@

# GATES
# Each clock gate of the patched netlist that drives a register file's
# clock pin, with the macro pins that share its enable.
GATED_GATES = $(GATED_BUILD)/gates.tcl
$(GATED_GATES): $(GATED_STAMPS)/synth.done scripts/eco_gates.py
	python3 scripts/eco_gates.py --netlist $(GATED_BUILD)/synth.v --out $@

# LAYOUT
# The edit runs on the frozen slice's final database and then goes through
# the main flow's fill, final report and GDS merge.
GATED_RESULTS = $(GATED_BUILD)/results/asap7/$(DESIGN_NICKNAME)/base
GATED_LAYOUT_MAKE = $(LAYOUT_MAKE) WORK_HOME=$(GATED_BUILD)
# Hold is repaired where it fails, without padding the endpoints that meet
# it narrowly, which release 1.0 already signed off.
GATED_HOLD_MARGIN := -0.001
GATED_LAYOUT_INPUTS = $(GATED_GATES) flow/acc_slice/eco.tcl tools/eco/layout.tcl tools/trunk_layers.tcl tools/extract.tcl \
  $(FROZEN_SLICE)/stamps/final.done
$(GATED_STAMPS)/layout.hash: $(GATED_GATES) FORCE
	@mkdir -p $(@D)
	@{ cat $(GATED_LAYOUT_INPUTS); echo $(GATED_HOLD_MARGIN); } | sha256sum > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; echo "gated layout: inputs changed"; fi

gated-layout: $(GATED_STAMPS)/layout.done
$(GATED_STAMPS)/layout.done: $(GATED_STAMPS)/layout.hash
	rm -rf $(GATED_RESULTS)
	mkdir -p $(GATED_RESULTS)
	$(GATED_LAYOUT_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/acc_slice/eco.tcl RUN_LOG_NAME_STEM=5_eco \
	  ECO_START_ODB=$(FROZEN_SLICE_RESULTS)/6_final.odb ECO_START_SDC=$(FROZEN_SLICE_RESULTS)/6_final.sdc \
	  ECO_GATES=$(GATED_GATES) ECO_LAYOUT_TCL=$(CURDIR)/tools/eco/layout.tcl ECO_HOLD_MARGIN=$(GATED_HOLD_MARGIN)
	test -f $(GATED_RESULTS)/5_route.odb
	$(GATED_LAYOUT_MAKE) do-finish do-gds
	cp $(GATED_RESULTS)/6_final.def $(GATED_BUILD)/final.def
	cp $(GATED_RESULTS)/6_final.gds $(GATED_BUILD)/final.gds
	cp $(GATED_RESULTS)/6_final.v $(GATED_BUILD)/final.v
	cp $< $@

.PHONY: gated-frozen-except
gated-frozen-except: $(GATED_STAMPS)/layout.done
	@echo "except = ["
	@sed 's/.*/  "&",/' $(GATED_RESULTS)/5_eco_removed.txt
	@echo "]"

# VIEWS AND HAND-OFF
# One corner a session, as for release 1.0, from the slice's build folder.
gated-views: $(GATED_STAMPS)/gated_views.done
$(GATED_STAMPS)/gated_views.done: $(GATED_STAMPS)/layout.done flow/views.tcl tools/extract.tcl $(SDC_FILE)
	mkdir -p $(GATED_BUILD)/views
	$(MAKE) --no-print-directory LEVEL=acc_slice LEVEL_BUILD=$(GATED_BUILD) eco-view-sessions
	$(MAKE) --no-print-directory LEVEL=acc_slice gated-lef-check
	cp $< $@

# FROZEN ABSTRACT
# The top's database holds release 1.0's abstract of the slice, so the new
# slice's abstract must equal it line for line.
gated-lef-check:
	@if cmp -s $(FROZEN_SLICE)/views/acc_slice.lef $(GATED_BUILD)/views/acc_slice.lef; then \
	  echo "PASS abstract: $(GATED_SLICE) equals release 1.0's acc_slice.lef"; \
	else \
	  diff $(FROZEN_SLICE)/views/acc_slice.lef $(GATED_BUILD)/views/acc_slice.lef | head -20; \
	  echo "FAIL abstract: $(GATED_SLICE) differs from release 1.0's acc_slice.lef"; exit 1; \
	fi

gated-handoff: gated-views
	$(call level_make,acc_slice,LEVEL_BUILD=$(GATED_BUILD) HANDOFF_DIR=$(HANDOFF)/$(GATED_SLICE) \
	  HANDOFF_WORK=$(HANDOFF)/work/$(GATED_SLICE) handoff-level)

# PROJECT CHECKS
# The slice's checks on the gated layout and views, and on the patched RTL
# where a check simulates it.
gated-checks: gated-src
	$(MAKE) --no-print-directory LEVEL=acc_slice CHECK_TAG=$(GATED_SLICE) \
	  FLOORPLAN_DEF=build/$(GATED_SLICE)/final.def OUTLINE_DEF=build/acc_slice/floorplan.def \
	  ROUTED_DEF=build/$(GATED_SLICE)/final.def SCAN_NETLIST=build/$(GATED_SLICE)/final.v \
	  SLICE_NETLIST=build/$(GATED_SLICE)/views/acc_slice.v SLICE_SPEF=build/$(GATED_SLICE)/views/acc_slice.spef \
	  CHECK_RTL=build/$(GATED_SLICE)/src/rtl checks

endif

ifeq ($(LEVEL),sumbe_acc)

# TOP OVER THE GATED SLICE
# Release 1.1's routed top is taken as it is; only its GDS is merged again,
# with the gated slice's layout in place of release 1.0's.
GATED_TOP_RESULTS = $(GATED_TOP_BUILD)/results/asap7/$(DESIGN_NICKNAME)/base
gated-top: $(GATED_TOP_BUILD)/stamps/gds.done
$(GATED_TOP_BUILD)/stamps/gds.done: $(ECO_STAMPS)/layout.done $(GATED_BUILD)/stamps/gated_views.done
	rm -rf $(GATED_TOP_BUILD)/results $(GATED_TOP_BUILD)/objects $(GATED_TOP_BUILD)/logs
	mkdir -p $(GATED_TOP_RESULTS) $(GATED_TOP_BUILD)/logs/asap7/$(DESIGN_NICKNAME)/base $(@D)
	cp $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.sdc \
	  $(ECO_RESULTS)/6_final.spef $(GATED_TOP_RESULTS)/
	$(LAYOUT_MAKE) WORK_HOME=$(GATED_TOP_BUILD) ADDITIONAL_GDS=$(GATED_BUILD)/final.gds do-gds
	cp $(ECO_BUILD)/final.def $(ECO_BUILD)/final.v $(GATED_TOP_BUILD)/
	cp $(GATED_TOP_RESULTS)/6_final.gds $(GATED_TOP_BUILD)/final.gds
	cat $(ECO_STAMPS)/layout.done $(GATED_BUILD)/stamps/gated_views.done | sha256sum > $@

# The top's views are written again over the gated slice's timing views, one
# corner a session, and its hand-off gathered as for the other levels.
GATED_TOP_VARS = LEVEL_BUILD=$(GATED_TOP_BUILD) LAYOUT_RESULTS=$(GATED_TOP_RESULTS) \
  HANDOFF_DIR=$(HANDOFF)/$(GATED_TOP) HANDOFF_WORK=$(HANDOFF)/work/$(GATED_TOP) \
  ADDITIONAL_SLOW_LIBS=$(GATED_BUILD)/views/acc_slice_slow.lib \
  ADDITIONAL_FAST_LIBS=$(GATED_BUILD)/views/acc_slice_fast.lib \
  ADDITIONAL_TYPICAL_LIBS=$(GATED_BUILD)/views/acc_slice_typical.lib
gated-top-views: $(GATED_TOP_BUILD)/stamps/gated_views.done
$(GATED_TOP_BUILD)/stamps/gated_views.done: $(GATED_TOP_BUILD)/stamps/gds.done flow/views.tcl tools/extract.tcl $(SDC_FILE)
	mkdir -p $(GATED_TOP_BUILD)/views
	$(MAKE) --no-print-directory LEVEL=sumbe_acc $(GATED_TOP_VARS) eco-view-sessions
	cp $< $@

gated-top-handoff: gated-top-views
	$(call level_make,sumbe_acc,$(GATED_TOP_VARS) handoff-level)

# The top's checks with the gated slices: flat timing reads the gated
# slice's netlist and extraction under every instance, and scan shift and
# the simulations take the gated slice.
gated-checks: gated-src
	$(MAKE) --no-print-directory LEVEL=sumbe_acc CHECK_TAG=$(GATED_TOP) \
	  FLOORPLAN_DEF=build/$(GATED_TOP)/final.def OUTLINE_DEF=build/sumbe_acc/floorplan.def \
	  ROUTED_DEF=build/$(GATED_TOP)/final.def TOP_NETLIST=build/$(GATED_TOP)/final.v \
	  TOP_SPEF=build/$(ECO_NAME)/results/asap7/sumbe_acc/base/6_final.spef SCAN_NETLIST=build/$(GATED_TOP)/final.v \
	  SCAN_STUBS=build/$(GATED_SLICE)/final.v SLICE_NETLIST=build/$(GATED_SLICE)/views/acc_slice.v \
	  SLICE_SPEF=build/$(GATED_SLICE)/views/acc_slice.spef CHECK_RTL=build/$(GATED_SLICE)/src/rtl checks

endif
