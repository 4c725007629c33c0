# RELEASE 1.5 PROJECT CHECKS
# The spare and floorplan checks read the edit list of the metal-only stage,
# and release 1.4's planted faults run again with it.
HOLD_BASE_EDITS = build/$(HOLD_BASE_TOP)/spare_edits.tsv
HOLD_BASE_SPARE_CHECK = $(SPARE_CHECK) --used
.PHONY: hold-base-checks check-hold-base-spares check-hold-base-faults

check-hold-base-spares:
	$(call run_check,spares,$(HOLD_BASE_SPARE_CHECK) $(HOLD_BASE_EDITS) --def $(ROUTED_DEF))

# $(1): planted case, $(2): command on $(FAULT_DIR)/$(1).def and
# $(FAULT_DIR)/$(1).tsv, $(3): the FAIL line it must print
define expect_fail_listed
	@mkdir -p $(FAULT_DIR)
	@sh tests/cases/$(1).sh $(ROUTED_DEF) $(HOLD_BASE_EDITS) $(FAULT_DIR)/$(1).def $(FAULT_DIR)/$(1).tsv
	@if $(2) > $(FAULT_DIR)/$(1).log 2>&1; then \
	  echo "FAIL fault $(1): the check passed"; exit 1; \
	elif grep -q '^CHECK FAIL' $(FAULT_DIR)/$(1).log && grep -q '^FAIL $(3)' $(FAULT_DIR)/$(1).log; then \
	  echo "PASS fault $(1): $$(grep -m1 '^FAIL $(3)' $(FAULT_DIR)/$(1).log)"; \
	else \
	  tail -5 $(FAULT_DIR)/$(1).log; echo "FAIL fault $(1): no 'FAIL $(3)' line"; exit 1; \
	fi
endef

HOLD_BASE_FLOORPLAN = CHECK_USED_SPARES=$(HOLD_BASE_EDITS) $(FAULT_FLOORPLAN)
check-hold-base-faults:
	$(call expect_fail,spare_missing_cell,$(HOLD_BASE_SPARE_CHECK) $(HOLD_BASE_EDITS) --def $(FAULT_DIR)/spare_missing_cell.def,group )
	$(call expect_fail,spare_open_input,$(HOLD_BASE_SPARE_CHECK) $(HOLD_BASE_EDITS) --def $(FAULT_DIR)/spare_open_input.def,spare logic inputs)
	$(call expect_fail,scan_spare_on_chain,CHECK_DEF=$(FAULT_DIR)/scan_spare_on_chain.def $(HOLD_BASE_FLOORPLAN),spare flops on a chain)
	$(call expect_fail,scan_flop_off_chain,CHECK_DEF=$(FAULT_DIR)/scan_flop_off_chain.def $(HOLD_BASE_FLOORPLAN),scan flops not in exactly one chain)
	$(call expect_fail_listed,spare_used_unlisted,$(HOLD_BASE_SPARE_CHECK) $(FAULT_DIR)/spare_used_unlisted.tsv --def $(FAULT_DIR)/spare_used_unlisted.def,spare outputs that drive a net)
	$(call expect_fail_listed,scan_used_spare_off_chain,CHECK_USED_SPARES=$(FAULT_DIR)/scan_used_spare_off_chain.tsv CHECK_DEF=$(FAULT_DIR)/scan_used_spare_off_chain.def $(FAULT_FLOORPLAN),used spare flops not in exactly one chain)

# The list reaches the floorplan check of the checks target through the
# environment, since that rule passes on no such variable.
ifeq ($(LEVEL),sumbe_acc)
hold-base-checks: hold-base-src
	CHECK_USED_SPARES=$(HOLD_BASE_EDITS) $(MAKE) --no-print-directory LEVEL=sumbe_acc CHECK_TAG=$(HOLD_BASE_TOP) \
	  FLOORPLAN_DEF=build/$(HOLD_BASE_TOP)/final.def OUTLINE_DEF=build/sumbe_acc/floorplan.def \
	  ROUTED_DEF=build/$(HOLD_BASE_TOP)/final.def TOP_NETLIST=build/$(HOLD_BASE_TOP)/final.v \
	  TOP_SPEF=build/$(HOLD_BASE_TOP)/results/asap7/sumbe_acc/base/6_final.spef SCAN_NETLIST=build/$(HOLD_BASE_TOP)/final.v \
	  SCAN_STUBS=build/$(SPARE_SLICE)/final.v SLICE_NETLIST=build/$(SPARE_SLICE)/views/acc_slice.v \
	  SLICE_SPEF=build/$(SPARE_SLICE)/views/acc_slice.spef CHECK_RTL=build/$(HOLD_BASE_TOP)/src/rtl \
	  -k checks check-hold-base-spares check-hold-base-faults
endif
