# RELEASE 1.3: SCAN CLOCK BUFFER
# Release 1.1's routed top, as release 1.2 takes it, with the buffer at the
# end of the scan_clk port net sized down in place by a scripted stage. The
# gated slice of release 1.2 sits under it, and the slices, pins and
# constraints stay as they are.
SCAN_CLOCK_TOP := sumbe_acc_scan_clock
SCAN_CLOCK_BUILD = $(BUILD)/$(SCAN_CLOCK_TOP)
SCAN_CLOCK_STAMPS = $(SCAN_CLOCK_BUILD)/stamps
SCAN_CLOCK_MASTER := BUFx8_ASAP7_75t_SL

.PHONY: scan-clock scan-clock-layout scan-clock-views scan-clock-handoff scan-clock-checks

scan-clock:
	$(call level_make,sumbe_acc,eco)
	$(call level_make,acc_slice,gated-views)
	$(call level_make,sumbe_acc,scan-clock-layout)

ifeq ($(LEVEL),sumbe_acc)

# LAYOUT
# The edit runs on release 1.1's final database, read over the gated slice's
# timing views, and then goes through the main flow's fill, final report and
# GDS merge with the gated slice's layout.
SCAN_CLOCK_RESULTS = $(SCAN_CLOCK_BUILD)/results/asap7/$(DESIGN_NICKNAME)/base
SCAN_CLOCK_LIBS = ADDITIONAL_SLOW_LIBS=$(GATED_BUILD)/views/acc_slice_slow.lib \
  ADDITIONAL_FAST_LIBS=$(GATED_BUILD)/views/acc_slice_fast.lib \
  ADDITIONAL_TYPICAL_LIBS=$(GATED_BUILD)/views/acc_slice_typical.lib \
  ADDITIONAL_LIBS=$(GATED_BUILD)/views/acc_slice_slow.lib
SCAN_CLOCK_LAYOUT_MAKE = $(LAYOUT_MAKE) WORK_HOME=$(SCAN_CLOCK_BUILD) $(SCAN_CLOCK_LIBS) \
  ADDITIONAL_GDS=$(GATED_BUILD)/final.gds
SCAN_CLOCK_INPUTS = flow/sumbe_acc/scan_clock.tcl tools/eco/layout.tcl tools/extract.tcl \
  $(ECO_STAMPS)/layout.done $(GATED_BUILD)/stamps/gated_views.done
$(SCAN_CLOCK_STAMPS)/layout.hash: $(ECO_STAMPS)/layout.done $(GATED_BUILD)/stamps/gated_views.done FORCE
	@mkdir -p $(@D)
	@{ cat $(SCAN_CLOCK_INPUTS); echo $(SCAN_CLOCK_MASTER) $(ECO_HOLD_MARGIN); } | sha256sum > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; echo "scan clock layout: inputs changed"; fi

scan-clock-layout: $(SCAN_CLOCK_STAMPS)/layout.done
$(SCAN_CLOCK_STAMPS)/layout.done: $(SCAN_CLOCK_STAMPS)/layout.hash
	rm -rf $(SCAN_CLOCK_BUILD)/results $(SCAN_CLOCK_BUILD)/objects $(SCAN_CLOCK_BUILD)/logs
	mkdir -p $(SCAN_CLOCK_RESULTS)
	$(SCAN_CLOCK_LAYOUT_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/sumbe_acc/scan_clock.tcl RUN_LOG_NAME_STEM=5_eco \
	  ECO_START_ODB=$(ECO_RESULTS)/6_final.odb ECO_START_SDC=$(ECO_RESULTS)/6_final.sdc \
	  ECO_LAYOUT_TCL=$(CURDIR)/tools/eco/layout.tcl ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  SCAN_CLOCK_MASTER=$(SCAN_CLOCK_MASTER)
	test -f $(SCAN_CLOCK_RESULTS)/5_route.odb
	$(SCAN_CLOCK_LAYOUT_MAKE) do-finish do-gds
	cp $(SCAN_CLOCK_RESULTS)/6_final.def $(SCAN_CLOCK_BUILD)/final.def
	cp $(SCAN_CLOCK_RESULTS)/6_final.gds $(SCAN_CLOCK_BUILD)/final.gds
	cp $(SCAN_CLOCK_RESULTS)/6_final.v $(SCAN_CLOCK_BUILD)/final.v
	cp $< $@

# VIEWS AND HAND-OFF
# One corner a session, over the gated slice's timing views.
SCAN_CLOCK_VARS = LEVEL_BUILD=$(SCAN_CLOCK_BUILD) LAYOUT_RESULTS=$(SCAN_CLOCK_RESULTS) \
  HANDOFF_DIR=$(HANDOFF)/$(SCAN_CLOCK_TOP) HANDOFF_WORK=$(HANDOFF)/work/$(SCAN_CLOCK_TOP) $(SCAN_CLOCK_LIBS)
scan-clock-views: $(SCAN_CLOCK_STAMPS)/views.done
$(SCAN_CLOCK_STAMPS)/views.done: $(SCAN_CLOCK_STAMPS)/layout.done flow/views.tcl tools/extract.tcl $(SDC_FILE)
	mkdir -p $(SCAN_CLOCK_BUILD)/views
	$(MAKE) --no-print-directory LEVEL=sumbe_acc $(SCAN_CLOCK_VARS) eco-view-sessions
	cp $< $@

scan-clock-handoff: scan-clock-views
	$(call level_make,sumbe_acc,$(SCAN_CLOCK_VARS) handoff-level)

# PROJECT CHECKS
# The top's checks on the edited layout, with the gated slice under every
# instance and the patched RTL of release 1.2 where a check simulates it.
scan-clock-checks: gated-src
	$(MAKE) --no-print-directory LEVEL=sumbe_acc CHECK_TAG=$(SCAN_CLOCK_TOP) \
	  FLOORPLAN_DEF=build/$(SCAN_CLOCK_TOP)/final.def OUTLINE_DEF=build/sumbe_acc/floorplan.def \
	  ROUTED_DEF=build/$(SCAN_CLOCK_TOP)/final.def TOP_NETLIST=build/$(SCAN_CLOCK_TOP)/final.v \
	  TOP_SPEF=build/$(SCAN_CLOCK_TOP)/results/asap7/sumbe_acc/base/6_final.spef SCAN_NETLIST=build/$(SCAN_CLOCK_TOP)/final.v \
	  SCAN_STUBS=build/$(GATED_SLICE)/final.v SLICE_NETLIST=build/$(GATED_SLICE)/views/acc_slice.v \
	  SLICE_SPEF=build/$(GATED_SLICE)/views/acc_slice.spef CHECK_RTL=build/$(GATED_SLICE)/src/rtl checks

endif
