# CONTINUOUS INTEGRATION
# Every step runs whatever the steps before it gave, and logs to
# build/ci/STEP.log. Each step's exit status and seconds go to
# build/ci/results, from which the summary is printed.

.PHONY: ci check-placed

include tools/equiv.mk

CI_LOGS := build/ci
CI_CORES := 8

# PLACEMENT LEGALITY
PLACED_DEF ?= build/$(LEVEL)/placed.def
check-placed:
	$(call run_check,placed,CHECK_DEF=$(PLACED_DEF) CHECK_HALO="$(MACRO_PLACE_HALO)" CHECK_REPORT_DIR=$(CHECK_LOGS)/placed_$(LEVEL) \
	  CHECK_LEFS="$(CHECK_LEFS)" $(OPENROAD) -no_init -threads $(CHECK_THREADS) -exit scripts/check_placed.tcl)

# STEPS
# A level's make runs without the settings that this level's configuration
# exported, since a setting that only the slice has would reach the top.
CONFIG_SETTINGS := $(shell sed -n 's/^export \([A-Za-z0-9_]*\).*/\1/p' $(CONFIG))
level_make = env $(addprefix -u ,$(CONFIG_SETTINGS)) $(MAKE) --no-print-directory LEVEL=$(1) $(2)

# A partial sign-off run passes on exit 0 with a PARTIAL or OPEN verdict.
# $(1): step, $(2): configuration, $(3): options
signoff_step = signoff run $(2) $(3) -j $(CI_CORES) --out $(CI_LOGS)/$(1) && grep -Eq '^SIGNOFF (PARTIAL|OPEN) ' $(CI_LOGS)/$(1).log

# $(1): step, $(2): command
define ci_step
	@start=$$(date +%s); echo "running $(1)"; \
	{ $(2); } > $(CI_LOGS)/$(1).log 2>&1; status=$$?; \
	echo "$(1) $$status $$(($$(date +%s) - start))" >> $(CI_LOGS)/results
endef

SIGNOFF_ONLY := lock,design,bench,mutants

ci:
	@mkdir -p $(CI_LOGS)
	@rm -f $(CI_LOGS)/*.log $(CI_LOGS)/results
	$(call ci_step,grade,tclsh scripts/grade_setup.tcl build/grade/grade.tcl)
	$(call ci_step,signoff_slice,$(call signoff_step,signoff_slice,signoff/acc_slice.toml,--only $(SIGNOFF_ONLY)))
	$(call ci_step,signoff_top,$(call signoff_step,signoff_top,signoff/sumbe_acc.toml,--only $(SIGNOFF_ONLY)))
	$(call ci_step,eco_sources,$(MAKE) --no-print-directory eco-src)
	$(call ci_step,eco_step,$(call level_make,sumbe_acc,eco-step-check))
	$(call ci_step,signoff_eco,$(call signoff_step,signoff_eco,signoff/sumbe_acc_eco.toml,--only $(SIGNOFF_ONLY)))
	$(call ci_step,gated_sources,$(MAKE) --no-print-directory gated-src)
	$(call ci_step,signoff_gated_slice,$(call signoff_step,signoff_gated_slice,signoff/acc_slice_gated.toml,--only $(SIGNOFF_ONLY)))
	$(call ci_step,signoff_gated_top,$(call signoff_step,signoff_gated_top,signoff/sumbe_acc_gated.toml,--only $(SIGNOFF_ONLY)))
	$(call ci_step,flow_slice,$(call level_make,acc_slice,ci-flow))
	$(call ci_step,placed_slice,$(call level_make,acc_slice,check-placed))
	$(call ci_step,floorplan_slice,$(call level_make,acc_slice,check-floorplan))
	$(call ci_step,equiv_slice,$(call level_make,acc_slice,equiv))
	$(call ci_step,early_slice,$(call signoff_step,early_slice,signoff/acc_slice.toml,--early build/acc_slice/placed.def))
	$(call ci_step,views_slice,$(call level_make,acc_slice,views))
	$(call ci_step,synth_top,$(call level_make,sumbe_acc,synth))
	$(call ci_step,early_top,$(call signoff_step,early_top,signoff/sumbe_acc.toml,--early build/sumbe_acc/synth.v))
	@passed=0; failed=0; \
	while read step status seconds; do \
	  if [ "$$status" -eq 0 ]; then echo "PASS $$step"; passed=$$((passed + 1)); \
	  else echo "FAIL $$step"; failed=$$((failed + 1)); fi; \
	done < $(CI_LOGS)/results; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
