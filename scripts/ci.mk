# CONTINUOUS INTEGRATION
# A step waits for the steps whose results it reads, and then runs beside the
# others on CI_CORES threads, as many at a time as the machine has cores for.
# Each step logs to build/ci/STEP.log. Its exit status and seconds go to
# build/ci/results, from which the summary is printed.

.PHONY: ci check-placed

include tools/equiv.mk

CI_LOGS := build/ci
CI_CORES := 4
CI_JOBS := $(shell jobs=$$(( $$(nproc) / $(CI_CORES) )); echo $$(( jobs > 0 ? jobs : 1 )))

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
ci_level_make = $(call level_make,$(1),NUM_CORES=$(CI_CORES) $(2))

# A partial sign-off run passes on exit 0 with a PARTIAL or OPEN verdict.
# $(1): step, $(2): configuration, $(3): options
signoff_step = signoff run $(2) $(3) -j $(CI_CORES) --out $(CI_LOGS)/$(1) && grep -Eq '^SIGNOFF (PARTIAL|OPEN) ' $(CI_LOGS)/$(1).log

# A step's commands get none of the job slots of the make that runs the steps,
# so that a make inside a step builds its stages one after another.
# $(1): step, $(2): command
define ci_step
	@start=$$(date +%s); echo "running $(1)"; \
	{ unset MAKEFLAGS MFLAGS; $(2); } > $(CI_LOGS)/$(1).log 2>&1; status=$$?; \
	echo "$(1) $$status $$(($$(date +%s) - start))" >> $(CI_LOGS)/results
endef

SIGNOFF_ONLY := lock,design,bench,mutants

CI_STEPS := grade eco_sources gated_sources \
  flow_slice placed_slice floorplan_slice equiv_slice early_slice views_slice synth_top early_top \
  signoff_top signoff_eco signoff_gated_top signoff_scan_clock_top signoff_gated_slice signoff_slice eco_step \
  signoff_spare_slice signoff_spare_top reset_gate_sources signoff_reset_gate_top \
  mutants_reset_gate_config reset_gate_bench
.PHONY: $(addprefix ci/,$(CI_STEPS))

ci:
	@mkdir -p $(CI_LOGS)
	@rm -f $(CI_LOGS)/*.log $(CI_LOGS)/results
	@echo "$(CI_JOBS) steps at a time, $(CI_CORES) threads each"
	@$(MAKE) --no-print-directory -j $(CI_JOBS) $(addprefix ci/,$(CI_STEPS))
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  set -- $$(grep "^$$step " $(CI_LOGS)/results); \
	  if [ "$$2" = 0 ]; then echo "PASS $$step $$3 s"; passed=$$((passed + 1)); \
	  else echo "FAIL $$step $${3:-0} s"; failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# SOURCES
ci/grade:
	$(call ci_step,grade,tclsh scripts/grade_setup.tcl build/grade/grade.tcl)

ci/eco_sources: ci/grade
	$(call ci_step,eco_sources,$(MAKE) --no-print-directory eco-src)

ci/gated_sources: ci/grade
	$(call ci_step,gated_sources,$(MAKE) --no-print-directory gated-src)

# FUNCTION
ci/signoff_slice: ci/grade
	$(call ci_step,signoff_slice,$(call signoff_step,signoff_slice,signoff/acc_slice.toml,--only $(SIGNOFF_ONLY)))

ci/signoff_top: ci/grade
	$(call ci_step,signoff_top,$(call signoff_step,signoff_top,signoff/sumbe_acc.toml,--only $(SIGNOFF_ONLY)))

ci/eco_step: ci/eco_sources
	$(call ci_step,eco_step,$(call level_make,sumbe_acc,eco-step-check))

ci/signoff_eco: ci/eco_sources
	$(call ci_step,signoff_eco,$(call signoff_step,signoff_eco,signoff/sumbe_acc_eco.toml,--only $(SIGNOFF_ONLY)))

ci/signoff_gated_slice: ci/gated_sources
	$(call ci_step,signoff_gated_slice,$(call signoff_step,signoff_gated_slice,signoff/acc_slice_gated.toml,--only $(SIGNOFF_ONLY)))

ci/signoff_gated_top: ci/gated_sources
	$(call ci_step,signoff_gated_top,$(call signoff_step,signoff_gated_top,signoff/sumbe_acc_gated.toml,--only $(SIGNOFF_ONLY)))

ci/signoff_scan_clock_top: ci/gated_sources
	$(call ci_step,signoff_scan_clock_top,$(call signoff_step,signoff_scan_clock_top,signoff/sumbe_acc_scan_clock.toml,--only $(SIGNOFF_ONLY)))

ci/signoff_spare_slice: ci/gated_sources
	$(call ci_step,signoff_spare_slice,$(call signoff_step,signoff_spare_slice,signoff/acc_slice_spare.toml,--only $(SIGNOFF_ONLY)))

ci/signoff_spare_top: ci/gated_sources
	$(call ci_step,signoff_spare_top,$(call signoff_step,signoff_spare_top,signoff/sumbe_acc_spare.toml,--only $(SIGNOFF_ONLY)))

ci/reset_gate_sources: ci/grade
	$(call ci_step,reset_gate_sources,$(MAKE) --no-print-directory reset-gate-src)

ci/signoff_reset_gate_top: ci/reset_gate_sources
	$(call ci_step,signoff_reset_gate_top,$(call signoff_step,signoff_reset_gate_top,signoff/sumbe_acc_reset_gate.toml,--only $(SIGNOFF_ONLY)))

# Mutants in the logic that releases 1.5 and 1.6 change, every other module kept as written.
ci/mutants_reset_gate_config: ci/reset_gate_sources
	$(call ci_step,mutants_reset_gate_config,$(call signoff_step,mutants_reset_gate_config,signoff/sumbe_acc_reset_gate_config.toml,--only mutants))

ci/reset_gate_bench: ci/reset_gate_sources
	$(call ci_step,reset_gate_bench,$(MAKE) --no-print-directory reset-gate-bench)

# SLICE THROUGH GLOBAL PLACEMENT
# The checks of the global placement read placed.def, which the detailed
# placement under views_slice writes again, so the views wait for them.
ci/flow_slice: ci/grade
	$(call ci_step,flow_slice,$(call ci_level_make,acc_slice,ci-flow))

ci/placed_slice: ci/flow_slice
	$(call ci_step,placed_slice,$(call ci_level_make,acc_slice,check-placed))

ci/floorplan_slice: ci/flow_slice
	$(call ci_step,floorplan_slice,$(call ci_level_make,acc_slice,check-floorplan))

ci/equiv_slice: ci/flow_slice
	$(call ci_step,equiv_slice,$(call ci_level_make,acc_slice,equiv))

ci/early_slice: ci/flow_slice
	$(call ci_step,early_slice,$(call signoff_step,early_slice,signoff/acc_slice.toml,--early build/acc_slice/placed.def))

# TOP OVER THE SLICE'S VIEWS
ci/views_slice: ci/placed_slice ci/floorplan_slice ci/equiv_slice ci/early_slice
	$(call ci_step,views_slice,$(call ci_level_make,acc_slice,views))

ci/synth_top: ci/views_slice
	$(call ci_step,synth_top,$(call ci_level_make,sumbe_acc,synth))

ci/early_top: ci/synth_top
	$(call ci_step,early_top,$(call signoff_step,early_top,signoff/sumbe_acc.toml,--early build/sumbe_acc/synth.v))

# LANES
# These order-only prerequisites share the steps out into three lanes of
# about equal length; the two release 1.4 runs close the lanes of the top's
# runs. Without them make gives a slot that comes free to the
# next sign-off run, ahead of the slice's next step. No step reads the
# results of the steps named here.
ci/signoff_gated_top: | ci/signoff_top
ci/signoff_scan_clock_top: | ci/signoff_eco
ci/signoff_gated_slice: | ci/early_top
ci/signoff_slice: | ci/signoff_gated_slice
ci/eco_step: | ci/signoff_slice
ci/signoff_spare_slice: | ci/signoff_gated_top
ci/signoff_spare_top: | ci/signoff_scan_clock_top
ci/signoff_reset_gate_top: | ci/signoff_spare_slice
ci/mutants_reset_gate_config: | ci/signoff_reset_gate_top
ci/reset_gate_bench: | ci/eco_step
