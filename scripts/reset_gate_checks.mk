# RELEASE 1.6 PROJECT CHECKS
# Both levels' checks with the trunk check's corrected rule. The top's spare
# and floorplan checks read the edit list of release 1.6's stage, and the
# planted faults of releases 1.4 and 1.5 run again with it.
RESET_GATE_EDITS = build/$(RESET_GATE_TOP)/spare_edits.tsv
.PHONY: trunk-checks reset-gate-checks check-trunk-faults

# PLANTED TRUNK FAULTS
# The straight trunk-layer wires of one net go to M3, and the trunk check
# must fail on that net: at the slice the root, and at both levels a net
# whose tree loads are all leaf buffers, which only the corrected rule
# counts as a trunk.
TRUNK_FAULT_NETS = $(if $(filter acc_slice,$(LEVEL)),clknet_0_clk clknet_5_0__f_clk,clknet_9_0__f__5171_)
TRUNK_CHECK = CHECK_LEFS="$(CHECK_LEFS)" $(OPENROAD) -no_init -threads $(CHECK_THREADS) -exit scripts/check_trunks.tcl

# $(1): net
define expect_fail_trunk
	@mkdir -p $(FAULT_DIR)
	@sh tests/cases/trunks_low_metal.sh $(ROUTED_DEF) $(FAULT_DIR)/trunks_$(1).def $(1)
	@if CHECK_DEF=$(FAULT_DIR)/trunks_$(1).def $(TRUNK_CHECK) > $(FAULT_DIR)/trunks_$(1).log 2>&1; then \
	  echo "FAIL fault trunks_low_metal $(1): the check passed"; exit 1; \
	elif grep -q '^CHECK FAIL' $(FAULT_DIR)/trunks_$(1).log && grep -q '^FAIL trunk $(1):' $(FAULT_DIR)/trunks_$(1).log; then \
	  echo "PASS fault trunks_low_metal $(1): $$(grep -m1 '^FAIL trunk $(1):' $(FAULT_DIR)/trunks_$(1).log)"; \
	else \
	  tail -5 $(FAULT_DIR)/trunks_$(1).log; echo "FAIL fault trunks_low_metal $(1): no 'FAIL trunk $(1):' line"; exit 1; \
	fi

endef

check-trunk-faults:
	$(foreach net,$(TRUNK_FAULT_NETS),$(call expect_fail_trunk,$(net)))

ifeq ($(LEVEL),acc_slice)
trunk-checks: gated-src
	$(MAKE) --no-print-directory LEVEL=acc_slice CHECK_TAG=$(TRUNK_SLICE) \
	  FLOORPLAN_DEF=build/$(TRUNK_SLICE)/final.def OUTLINE_DEF=build/acc_slice/floorplan.def \
	  ROUTED_DEF=build/$(TRUNK_SLICE)/final.def SCAN_NETLIST=build/$(TRUNK_SLICE)/final.v \
	  SLICE_NETLIST=build/$(TRUNK_SLICE)/views/acc_slice.v SLICE_SPEF=build/$(TRUNK_SLICE)/views/acc_slice.spef \
	  CHECK_RTL=build/$(GATED_SLICE)/src/rtl -k checks check-spares check-spare-faults check-trunk-faults
endif

# The list reaches the floorplan check of the checks target through the
# environment, since that rule passes on no such variable.
ifeq ($(LEVEL),sumbe_acc)
reset-gate-checks: reset-gate-src
	CHECK_USED_SPARES=$(RESET_GATE_EDITS) $(MAKE) --no-print-directory LEVEL=sumbe_acc CHECK_TAG=$(RESET_GATE_TOP) \
	  FLOORPLAN_DEF=build/$(RESET_GATE_TOP)/final.def OUTLINE_DEF=build/sumbe_acc/floorplan.def \
	  ROUTED_DEF=build/$(RESET_GATE_TOP)/final.def TOP_NETLIST=build/$(RESET_GATE_TOP)/final.v \
	  TOP_SPEF=build/$(RESET_GATE_TOP)/results/asap7/sumbe_acc/base/6_final.spef SCAN_NETLIST=build/$(RESET_GATE_TOP)/final.v \
	  SCAN_STUBS=build/$(TRUNK_SLICE)/final.v SLICE_NETLIST=build/$(TRUNK_SLICE)/views/acc_slice.v \
	  SLICE_SPEF=build/$(TRUNK_SLICE)/views/acc_slice.spef CHECK_RTL=build/$(RESET_GATE_TOP)/src/rtl \
	  HOLD_BASE_EDITS=$(RESET_GATE_EDITS) -k checks check-hold-base-spares check-hold-base-faults check-trunk-faults
endif
