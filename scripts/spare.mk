# RELEASE 1.4: SPARE-CELL GROUPS
# Spare groups go into the fill of release 1.2's routed gated slice and of
# release 1.3's routed top, by a scripted stage on each final database, so
# that a later release can use them by a change in metal alone. The top is
# read over the spare slice's views and merged with its GDS. Releases 1.0
# to 1.3 stay as they are.
SPARE_SLICE := acc_slice_spare
SPARE_TOP := sumbe_acc_spare
SPARE_SLICE_BUILD = $(BUILD)/$(SPARE_SLICE)
SPARE_TOP_BUILD = $(BUILD)/$(SPARE_TOP)
# Leaves well under the fanout limit of 20 and the 60 ps clock transition
# that the project's flat timing check allows.
SPARE_LEAF_MAX_LOADS := 15
SPARE_LEAF_MAX_SLEW := 45
# A flop takes an ungated leaf within SPARE_LEAF_REACH um, else the nearest
# leaf, and no leaf farther than SPARE_LEAF_MAX_DISTANCE um, since the wire
# to the flop delays the leaf's other registers.
SPARE_LEAF_REACH := 10
SPARE_LEAF_MAX_DISTANCE = $(if $(filter acc_slice,$(LEVEL)),40,45)
# Hold slack of the paths a leaf's registers capture, and setup slack of
# those they launch, that a leaf must have before it takes a spare (ps): a
# little over each level's worst slack in the edit session (slice: setup
# 5.7, hold 4.8; top: setup 13.3, hold 10.1).
SPARE_LEAF_MIN_HOLD = $(if $(filter acc_slice,$(LEVEL)),8,12)
SPARE_LEAF_MIN_SETUP = $(if $(filter acc_slice,$(LEVEL)),10,15)
# The wire from a leaf to its spare flop delays the flop's clock by about
# this much a micrometre at SS (an estimate: trials hung flops 20 to 30 um
# from their leaves and found them 10 to 15 ps later), and the flop must
# not be clocked after the level's latest register.
SPARE_CLOCK_PS_PER_UM := 0.3
SPARE_LEFS = $(foreach vt,R SL L,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

.PHONY: spare spare-plan spare-layout spare-views spare-handoff spare-checks

spare:
	$(call level_make,sumbe_acc,scan-clock)
	$(call level_make,acc_slice,spare-views)
	$(call level_make,sumbe_acc,spare-views)

# $(1): level build, $(2): start build, $(3): target distance in um
define spare_plan_rules
$(1)/plan.tcl: $(2)/final.def flow/$(LEVEL)/spare_groups.txt scripts/spare_plan.py
	mkdir -p $(1)
	python3 scripts/spare_plan.py --def $(2)/final.def --groups flow/$(LEVEL)/spare_groups.txt \
	  --lef $(SPARE_LEFS) --tcl $$@ --table $(1)/groups.tsv --target $(3) | tee $(1)/plan.log
endef

# $(1): level build, $(2): start results, $(3): layout make, $(4): plan's inputs
define spare_layout_rules
$(1)/stamps/layout.hash: $(1)/plan.tcl FORCE
	@mkdir -p $$(@D)
	@{ cat $(1)/plan.tcl flow/spare.tcl tools/eco/spare.tcl tools/extract.tcl $(4); \
	   echo $(SPARE_LEAF_MAX_LOADS) $(SPARE_LEAF_MAX_SLEW) $(SPARE_LEAF_REACH) $(SPARE_LEAF_MAX_DISTANCE) $(SPARE_LEAF_MIN_HOLD) $(SPARE_LEAF_MIN_SETUP) $(SPARE_CLOCK_PS_PER_UM); } | sha256sum > $$@.$$$$$$$$; \
	if cmp -s $$@.$$$$$$$$ $$@; then rm $$@.$$$$$$$$; else mv $$@.$$$$$$$$ $$@; echo "spare layout: inputs changed"; fi

$(1)/stamps/layout.done: $(1)/stamps/layout.hash
	rm -rf $(1)/results $(1)/objects $(1)/logs
	mkdir -p $(1)/results/asap7/$(DESIGN_NICKNAME)/base
	$(3) run RUN_SCRIPT=$(CURDIR)/flow/spare.tcl RUN_LOG_NAME_STEM=5_spare \
	  ECO_START_ODB=$(2)/6_final.odb ECO_START_SDC=$(2)/6_final.sdc \
	  SPARE_PLAN=$(1)/plan.tcl SPARE_LAYOUT_TCL=$(CURDIR)/tools/eco/spare.tcl \
	  SPARE_LEAF_MAX_LOADS=$(SPARE_LEAF_MAX_LOADS) SPARE_LEAF_MAX_SLEW=$(SPARE_LEAF_MAX_SLEW) SPARE_LEAF_REACH=$(SPARE_LEAF_REACH) SPARE_LEAF_MAX_DISTANCE=$(SPARE_LEAF_MAX_DISTANCE) \
	  SPARE_LEAF_MIN_HOLD=$(SPARE_LEAF_MIN_HOLD) SPARE_LEAF_MIN_SETUP=$(SPARE_LEAF_MIN_SETUP) \
	  SPARE_CLOCK_PS_PER_UM=$(SPARE_CLOCK_PS_PER_UM)
	test -f $(1)/results/asap7/$(DESIGN_NICKNAME)/base/5_route.odb
	$(3) do-finish do-gds
	cp $(1)/results/asap7/$(DESIGN_NICKNAME)/base/6_final.def $(1)/final.def
	cp $(1)/results/asap7/$(DESIGN_NICKNAME)/base/6_final.gds $(1)/final.gds
	cp $(1)/results/asap7/$(DESIGN_NICKNAME)/base/6_final.v $(1)/final.v
	cp $$< $$@
endef

ifeq ($(LEVEL),acc_slice)

# SLICE
# Release 1.2's gated slice, the slice of release 1.3.
SPARE_SLICE_RESULTS = $(SPARE_SLICE_BUILD)/results/asap7/$(DESIGN_NICKNAME)/base
SPARE_SLICE_MAKE = $(LAYOUT_MAKE) WORK_HOME=$(SPARE_SLICE_BUILD)
$(eval $(call spare_plan_rules,$(SPARE_SLICE_BUILD),$(GATED_BUILD),30))
$(eval $(call spare_layout_rules,$(SPARE_SLICE_BUILD),$(GATED_RESULTS),$(SPARE_SLICE_MAKE),$(GATED_STAMPS)/layout.done))

spare-plan: $(SPARE_SLICE_BUILD)/plan.tcl
spare-layout: $(SPARE_SLICE_BUILD)/stamps/layout.done

# The slice's abstract must equal release 1.2's line for line, so that the
# top takes the spare slice as it is.
spare-views: $(SPARE_SLICE_BUILD)/stamps/views.done
$(SPARE_SLICE_BUILD)/stamps/views.done: $(SPARE_SLICE_BUILD)/stamps/layout.done flow/views.tcl tools/extract.tcl $(SDC_FILE)
	mkdir -p $(SPARE_SLICE_BUILD)/views
	$(MAKE) --no-print-directory LEVEL=acc_slice LEVEL_BUILD=$(SPARE_SLICE_BUILD) eco-view-sessions
	@if cmp -s $(GATED_BUILD)/views/acc_slice.lef $(SPARE_SLICE_BUILD)/views/acc_slice.lef; then \
	  echo "PASS abstract: $(SPARE_SLICE) equals release 1.2's acc_slice.lef"; \
	else \
	  diff $(GATED_BUILD)/views/acc_slice.lef $(SPARE_SLICE_BUILD)/views/acc_slice.lef | head -20; \
	  echo "FAIL abstract: $(SPARE_SLICE) differs from release 1.2's acc_slice.lef"; exit 1; \
	fi
	cp $< $@

spare-handoff: spare-views
	$(call level_make,acc_slice,LEVEL_BUILD=$(SPARE_SLICE_BUILD) HANDOFF_DIR=$(HANDOFF)/$(SPARE_SLICE) \
	  HANDOFF_WORK=$(HANDOFF)/work/$(SPARE_SLICE) handoff-level)

endif

ifeq ($(LEVEL),sumbe_acc)

# TOP
# Release 1.3's top, over the spare slice's views, merged with its GDS.
SPARE_TOP_RESULTS = $(SPARE_TOP_BUILD)/results/asap7/$(DESIGN_NICKNAME)/base
SPARE_TOP_LIBS = ADDITIONAL_SLOW_LIBS=$(SPARE_SLICE_BUILD)/views/acc_slice_slow.lib \
  ADDITIONAL_FAST_LIBS=$(SPARE_SLICE_BUILD)/views/acc_slice_fast.lib \
  ADDITIONAL_TYPICAL_LIBS=$(SPARE_SLICE_BUILD)/views/acc_slice_typical.lib \
  ADDITIONAL_LIBS=$(SPARE_SLICE_BUILD)/views/acc_slice_slow.lib
SPARE_TOP_MAKE = $(LAYOUT_MAKE) WORK_HOME=$(SPARE_TOP_BUILD) $(SPARE_TOP_LIBS) \
  ADDITIONAL_GDS=$(SPARE_SLICE_BUILD)/final.gds
$(eval $(call spare_plan_rules,$(SPARE_TOP_BUILD),$(SCAN_CLOCK_BUILD),40))
$(eval $(call spare_layout_rules,$(SPARE_TOP_BUILD),$(SCAN_CLOCK_RESULTS),$(SPARE_TOP_MAKE),$(SCAN_CLOCK_STAMPS)/layout.done $(SPARE_SLICE_BUILD)/stamps/views.done))

spare-plan: $(SPARE_TOP_BUILD)/plan.tcl
spare-layout: $(SPARE_TOP_BUILD)/stamps/layout.done

SPARE_TOP_VARS = LEVEL_BUILD=$(SPARE_TOP_BUILD) LAYOUT_RESULTS=$(SPARE_TOP_RESULTS) \
  HANDOFF_DIR=$(HANDOFF)/$(SPARE_TOP) HANDOFF_WORK=$(HANDOFF)/work/$(SPARE_TOP) $(SPARE_TOP_LIBS)
spare-views: $(SPARE_TOP_BUILD)/stamps/views.done
$(SPARE_TOP_BUILD)/stamps/views.done: $(SPARE_TOP_BUILD)/stamps/layout.done flow/views.tcl tools/extract.tcl $(SDC_FILE)
	mkdir -p $(SPARE_TOP_BUILD)/views
	$(MAKE) --no-print-directory LEVEL=sumbe_acc $(SPARE_TOP_VARS) eco-view-sessions
	cp $< $@

spare-handoff: spare-views
	$(call level_make,sumbe_acc,$(SPARE_TOP_VARS) handoff-level)

endif

# PROJECT CHECKS
# The spare targets on a level's routed DEF (scripts/check_spares.py), and
# runs on planted faults that the spare check and the floorplan and scan
# check must each fail on: a group with a cell missing, a spare input left
# open, a spare flop put on a chain and a flop taken off one.
SPARE_TARGET = $(if $(filter acc_slice,$(LEVEL)),30,40)
SPARE_TABLE = $(if $(filter acc_slice,$(LEVEL)),build/$(SPARE_SLICE),build/$(SPARE_TOP))/groups.tsv
SPARE_CHECK = python3 scripts/check_spares.py --groups $(SPARE_TABLE) --lef $(SPARE_LEFS) --target $(SPARE_TARGET)
FAULT_DIR = build/checks/faults/$(CHECK_TAG)
.PHONY: check-spares check-spare-faults
check-spares:
	$(call run_check,spares,$(SPARE_CHECK) --def $(ROUTED_DEF))

# $(1): planted case, $(2): command on $(FAULT_DIR)/$(1).def, $(3): the FAIL line it must print
define expect_fail
	@mkdir -p $(FAULT_DIR)
	@sh tests/cases/$(1).sh $(ROUTED_DEF) $(FAULT_DIR)/$(1).def
	@if $(2) > $(FAULT_DIR)/$(1).log 2>&1; then \
	  echo "FAIL fault $(1): the check passed"; exit 1; \
	elif grep -q '^CHECK FAIL' $(FAULT_DIR)/$(1).log && grep -q '^FAIL $(3)' $(FAULT_DIR)/$(1).log; then \
	  echo "PASS fault $(1): $$(grep -m1 '^FAIL $(3)' $(FAULT_DIR)/$(1).log)"; \
	else \
	  tail -5 $(FAULT_DIR)/$(1).log; echo "FAIL fault $(1): no 'FAIL $(3)' line"; exit 1; \
	fi
endef

FAULT_FLOORPLAN = CHECK_OUTLINE_DEF=$(OUTLINE_DEF) CHECK_CONFIG=$(CONFIG) CHECK_LEFS="$(CHECK_LEFS)" \
  $(OPENROAD) -no_init -threads $(CHECK_THREADS) -exit scripts/check_floorplan.tcl
check-spare-faults:
	$(call expect_fail,spare_missing_cell,$(SPARE_CHECK) --def $(FAULT_DIR)/spare_missing_cell.def,group )
	$(call expect_fail,spare_open_input,$(SPARE_CHECK) --def $(FAULT_DIR)/spare_open_input.def,spare logic inputs)
	$(call expect_fail,scan_spare_on_chain,CHECK_DEF=$(FAULT_DIR)/scan_spare_on_chain.def $(FAULT_FLOORPLAN),spare flops on a chain)
	$(call expect_fail,scan_flop_off_chain,CHECK_DEF=$(FAULT_DIR)/scan_flop_off_chain.def $(FAULT_FLOORPLAN),scan flops not in exactly one chain)

ifeq ($(LEVEL),acc_slice)
spare-checks: gated-src
	$(MAKE) --no-print-directory LEVEL=acc_slice CHECK_TAG=$(SPARE_SLICE) \
	  FLOORPLAN_DEF=build/$(SPARE_SLICE)/final.def OUTLINE_DEF=build/acc_slice/floorplan.def \
	  ROUTED_DEF=build/$(SPARE_SLICE)/final.def SCAN_NETLIST=build/$(SPARE_SLICE)/final.v \
	  SLICE_NETLIST=build/$(SPARE_SLICE)/views/acc_slice.v SLICE_SPEF=build/$(SPARE_SLICE)/views/acc_slice.spef \
	  CHECK_RTL=build/$(GATED_SLICE)/src/rtl -k checks check-spares check-spare-faults
endif

ifeq ($(LEVEL),sumbe_acc)
spare-checks: gated-src
	$(MAKE) --no-print-directory LEVEL=sumbe_acc CHECK_TAG=$(SPARE_TOP) \
	  FLOORPLAN_DEF=build/$(SPARE_TOP)/final.def OUTLINE_DEF=build/sumbe_acc/floorplan.def \
	  ROUTED_DEF=build/$(SPARE_TOP)/final.def TOP_NETLIST=build/$(SPARE_TOP)/final.v \
	  TOP_SPEF=build/$(SPARE_TOP)/results/asap7/sumbe_acc/base/6_final.spef SCAN_NETLIST=build/$(SPARE_TOP)/final.v \
	  SCAN_STUBS=build/$(SPARE_SLICE)/final.v SLICE_NETLIST=build/$(SPARE_SLICE)/views/acc_slice.v \
	  SLICE_SPEF=build/$(SPARE_SLICE)/views/acc_slice.spef CHECK_RTL=build/$(GATED_SLICE)/src/rtl -k checks check-spares check-spare-faults
endif

# PICTURE
# The groups and their reach over the level's routed DEF
# (runs/LEVEL_spare_groups.png).
SPARE_PICTURE_SCALE = $(if $(filter acc_slice,$(LEVEL)),4,2)
SPARE_MACRO_LEF = $(if $(filter acc_slice,$(LEVEL)),$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef,build/$(SPARE_SLICE)/views/acc_slice.lef)
.PHONY: spare-picture
spare-picture:
	python3 scripts/spare_picture.py --def $(ROUTED_DEF) --groups $(SPARE_TABLE) --lef $(SPARE_LEFS) \
	  --macro-lef $(SPARE_MACRO_LEF) --target $(SPARE_TARGET) --scale $(SPARE_PICTURE_SCALE) \
	  --out build/$(LEVEL)_spare_groups.png
