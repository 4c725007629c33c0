# RELEASE 1.1 ECO
# The frozen top of release 1.0 is built as above and stays as it is. The
# change comes as patches in eco/ to a copy of the sources, and as a scripted
# stage on the frozen top's routed database, laid out in a build folder of
# its own.
ECO_NAME := sumbe_acc_eco
ECO_BUILD = $(BUILD)/$(ECO_NAME)
ECO_SRC = $(ECO_BUILD)/src
# Each release names its own patches; later releases' patches stay out of
# this copy, which sits under release 1.0's slice views.
ECO_PATCHES := eco/acc_config.patch eco/bench.patch
ECO_STAMPS = $(ECO_BUILD)/stamps

.PHONY: eco eco-src eco-synth eco-cone eco-layout eco-views eco-handoff eco-checks eco-step-check

eco:
	$(call level_make,sumbe_acc,views)
	$(call level_make,sumbe_acc,eco-layout)

# PATCHED SOURCES
# The copy is made again whenever a source or a patch changes.
ECO_COPIED := rtl tb model tests
eco-src: $(ECO_STAMPS)/src.done
$(ECO_STAMPS)/src.hash: FORCE
	@mkdir -p $(@D)
	@{ cat $(ECO_PATCHES); find $(ECO_COPIED) -type f | sort | xargs cat; } | sha256sum > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; echo "eco sources: inputs changed"; fi

$(ECO_STAMPS)/src.done: $(ECO_STAMPS)/src.hash
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	cp $< $@

ifeq ($(LEVEL),sumbe_acc)

FROZEN_BUILD = $(BUILD)/sumbe_acc
FROZEN_RESULTS = $(FROZEN_BUILD)/results/asap7/$(DESIGN_NICKNAME)/base

# SYNTHESIS
# The patched RTL with release 1.0's settings. Its netlist is the one that the
# ECO takes its cones from and that sign-off proves the result equal to.
ECO_VERILOG_FILES = $(patsubst $(abspath rtl)/%,$(ECO_SRC)/rtl/%,$(VERILOG_FILES))
eco-synth: $(ECO_STAMPS)/synth.done
$(ECO_STAMPS)/synth.done: $(ECO_STAMPS)/src.done $(FROZEN_BUILD)/stamps/synth.done
	$(call synthesize,$(ECO_BUILD)/synth,$(ECO_VERILOG_FILES),$(ADDITIONAL_LIBS),$(ADDITIONAL_LEFS))
	cp $(ECO_BUILD)/synth/netlist.v $(ECO_BUILD)/synth.v
	sha256sum $(ECO_BUILD)/synth.v > $@

# CONE
# The changed registers' next-state cones, matched against the frozen top and
# the cones of the registers beside them.
ECO_REGISTERS := u_config.tile_base_q*
ECO_NEIGHBOURS := u_config.*
ECO_CONE = $(ECO_BUILD)/cone.tcl
eco-cone: $(ECO_CONE)
$(ECO_CONE): $(ECO_STAMPS)/synth.done $(FROZEN_BUILD)/stamps/final.done scripts/eco_cone.py
	python3 scripts/eco_cone.py --netlist $(ECO_BUILD)/synth.v --frozen $(FROZEN_BUILD)/final.v \
	  --lef $(SYNTH_LEFS) $(ADDITIONAL_LEFS) --liberty $(SYNTH_CELL_LIBS) \
	  --registers '$(ECO_REGISTERS)' --neighbours '$(ECO_NEIGHBOURS)' --out $@

# LAYOUT
# The edit runs on the frozen top's final database and then goes through the
# main flow's fill, final report and GDS merge.
ECO_RESULTS = $(ECO_BUILD)/results/asap7/$(DESIGN_NICKNAME)/base
ECO_LAYOUT_MAKE = $(LAYOUT_MAKE) WORK_HOME=$(ECO_BUILD)
# Hold is repaired where it fails, without padding the endpoints that meet it
# narrowly across the whole top, which release 1.0 already signed off.
ECO_HOLD_MARGIN := -0.1
ECO_LAYOUT_INPUTS = $(ECO_CONE) flow/sumbe_acc/eco.tcl tools/eco/layout.tcl $(FROZEN_BUILD)/stamps/final.done
$(ECO_STAMPS)/layout.hash: $(ECO_CONE) FORCE
	@mkdir -p $(@D)
	@{ cat $(ECO_LAYOUT_INPUTS); echo $(ECO_HOLD_MARGIN); } | sha256sum > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; echo "eco layout: inputs changed"; fi

eco-layout: $(ECO_STAMPS)/layout.done
$(ECO_STAMPS)/layout.done: $(ECO_STAMPS)/layout.hash
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS)
	$(ECO_LAYOUT_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/sumbe_acc/eco.tcl RUN_LOG_NAME_STEM=5_eco \
	  ECO_START_ODB=$(FROZEN_RESULTS)/6_final.odb ECO_START_SDC=$(FROZEN_RESULTS)/6_final.sdc \
	  ECO_CONE=$(ECO_CONE) ECO_LAYOUT_TCL=$(CURDIR)/tools/eco/layout.tcl ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)
	test -f $(ECO_RESULTS)/5_route.odb
	$(ECO_LAYOUT_MAKE) do-finish do-gds
	cp $(ECO_RESULTS)/6_final.def $(ECO_BUILD)/final.def
	cp $(ECO_RESULTS)/6_final.gds $(ECO_BUILD)/final.gds
	cp $(ECO_RESULTS)/6_final.v $(ECO_BUILD)/final.v
	cp $< $@

# FROZEN EXCEPTIONS
# The removed cells, as the ECO's sign-off configuration lists them.
.PHONY: eco-frozen-except
eco-frozen-except: $(ECO_STAMPS)/layout.done
	@echo "except = ["
	@sed 's/.*/  "&",/' $(ECO_RESULTS)/5_eco_removed.txt
	@echo "]"

# VIEWS AND HAND-OFF
# The ECO'd top's views and hand-off come from the main rules, run with the
# ECO's build folder as the level's.
ECO_LEVEL_MAKE = $(call level_make,sumbe_acc,LEVEL_BUILD=$(ECO_BUILD) HANDOFF_DIR=$(HANDOFF)/$(ECO_NAME) \
  HANDOFF_WORK=$(HANDOFF)/work/$(ECO_NAME) $(1))

eco-views: $(ECO_STAMPS)/views.done
$(ECO_STAMPS)/views.done: $(ECO_STAMPS)/layout.done flow/views.tcl tools/extract.tcl $(SDC_FILE)
	mkdir -p $(ECO_BUILD)/views
	$(MAKE) --no-print-directory LEVEL=sumbe_acc LEVEL_BUILD=$(ECO_BUILD) eco-view-sessions
	cp $< $@

eco-handoff: eco-views
	$(call ECO_LEVEL_MAKE,handoff-level)

# TILE BASE STEP
# The patched configuration block alone, its step against a plain add for
# every run of ones and 40,000 random bases.
.PHONY: eco-step-check
ECO_STEP_RTL ?= $(ECO_SRC)/rtl
eco-step-check: eco-src
	@mkdir -p build/checks
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module acc_config_step_tb \
	  -Mdir $(ECO_BUILD)/step_check -o step_tb $(ECO_STEP_RTL)/sumbe_pkg.sv $(ECO_STEP_RTL)/acc_config.sv \
	  tests/eco_step/acc_config_step_tb.sv > build/checks/eco_step_build.log 2>&1 || { tail -20 build/checks/eco_step_build.log; exit 1; }
	$(ECO_BUILD)/step_check/step_tb | grep -v '^- ' | tee build/checks/eco_step.log
	grep -q '^STEP PASS' build/checks/eco_step.log

# PROJECT CHECKS
# The checks of the top, on the ECO'd layout with the frozen slices, and on
# the patched RTL where a check simulates it.
eco-checks: eco-src eco-step-check
	$(MAKE) --no-print-directory LEVEL=sumbe_acc CHECK_TAG=$(ECO_NAME) \
	  FLOORPLAN_DEF=build/$(ECO_NAME)/final.def OUTLINE_DEF=build/sumbe_acc/floorplan.def \
	  ROUTED_DEF=build/$(ECO_NAME)/final.def TOP_NETLIST=build/$(ECO_NAME)/final.v \
	  TOP_SPEF=build/$(ECO_NAME)/results/asap7/sumbe_acc/base/6_final.spef SCAN_NETLIST=build/$(ECO_NAME)/final.v \
	  CHECK_RTL=build/$(ECO_NAME)/src/rtl checks

endif

# VIEW SESSIONS
# A level's three timing views, one corner a session, with its abstract and
# GDS, written from whatever build folder LEVEL_BUILD names.
.PHONY: eco-view-sessions
eco-view-sessions:
	$(call VIEW_SESSION,slow)
	$(call VIEW_SESSION,typical)
	$(call VIEW_SESSION,fast)
	cp $(LEVEL_BUILD)/final.gds $(VIEWS)/$(DESIGN_NAME).gds
