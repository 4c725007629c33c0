LEVEL ?= acc_slice
BUILD := $(shell mkdir -p build && realpath build)
LEVEL_BUILD ?= $(BUILD)/$(LEVEL)
STAMPS := $(LEVEL_BUILD)/stamps
CONFIG := flow/$(LEVEL)/config.mk

DESIGN_DIR := $(CURDIR)/flow/$(LEVEL)
include $(CONFIG)
include tools/flow.mk

.DEFAULT_GOAL := handoff
.PHONY: handoff synth floorplan place cts route final views report picture signoff ci-flow grade FORCE
.DELETE_ON_ERROR:

include scripts/handoff.mk

synth: $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
place: $(STAMPS)/place.done
cts: $(STAMPS)/cts.done
route: $(STAMPS)/route.done
final: $(STAMPS)/final.done
views: $(STAMPS)/views.done
ci-flow: $(STAMPS)/global_place.done

# Files that sign-off and CI read: synth.v, placed.def (the latest
# placement), final.def, final.gds and final.v, beside the stage stamps.
write_def = $(call layout_script,flow/$(LEVEL)/write_def.tcl,RESULTS_DIR=$(LAYOUT_RESULTS) STAGE=$(1)) \
  && cp $(LAYOUT_RESULTS)/$(1).def $(LEVEL_BUILD)/$(2)

# STAGE STAMPS
# A stage runs again only when the content of its inputs changes: the
# section of the configuration that holds its settings, the scripts named
# there, and the stamp of the stage before it. A stamp file is rewritten only
# when its hash changes, so dates alone never start a stage.
section = sed -n '/^\# $(1)$$/,/^\# [A-Z][A-Z ]*$$/p' $(CONFIG)
section_scripts = $(call section,$(1)) | grep -o '[A-Za-z0-9_]*\.tcl' | sort -u | sed 's|^|flow/$(LEVEL)/|'

# $(1): stamp name, $(2): configuration section, $(3): stamp before, $(4): other input files
define stage_hash
$(STAMPS)/$(1).hash: $(3) FORCE
	@mkdir -p $$(@D)
	@{ cat $(3) /dev/null; $$(call section,DESIGN); $$(call section,$(2)); \
	   cat tools/flow.mk $(wildcard tools/*.tcl) $$$$($$(call section_scripts,$(2))) $(4) /dev/null; } | sha256sum > $$@.$$$$$$$$; \
	if cmp -s $$@.$$$$$$$$ $$@; then rm $$@.$$$$$$$$; else mv $$@.$$$$$$$$ $$@; echo "$(1): inputs changed"; fi
endef

FORCE:

# GRADE
GRADE := $(BUILD)/grade/grade.tcl
grade: $(GRADE)
$(GRADE): scripts/grade_setup.tcl
	tclsh scripts/grade_setup.tcl $@

# SYNTHESIS
MACRO_VIEWS = $(ADDITIONAL_LEFS) $(ADDITIONAL_LIBS) $(ADDITIONAL_SLOW_LIBS) $(ADDITIONAL_FAST_LIBS)
SYNTH_INPUTS = $(VERILOG_FILES) $(SDC_FILE) $(GRADE) tools/synth.tcl $(MACRO_VIEWS)
$(eval $(call stage_hash,synth,SYNTHESIS,,$(SYNTH_INPUTS)))
$(STAMPS)/synth.hash: $(GRADE)

$(STAMPS)/synth.done: $(STAMPS)/synth.hash
	$(call synthesize,$(LEVEL_BUILD)/synth,$(VERILOG_FILES),$(ADDITIONAL_LIBS),$(ADDITIONAL_LEFS))
	$(import_netlist)
	cp $(LEVEL_BUILD)/synth/netlist.v $(LEVEL_BUILD)/synth.v
	cat $(LEVEL_BUILD)/synth/netlist.v $(SDC_FILE) | sha256sum > $@

# FLOORPLAN
$(eval $(call stage_hash,floorplan,FLOORPLAN,$(STAMPS)/synth.done,$(MACRO_VIEWS)))
$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.hash
	$(call layout,do-floorplan)
	$(call write_def,2_floorplan,floorplan.def)
	cp $< $@

# PLACEMENT
# CI stops after global placement; the full stage goes on to detailed placement.
$(eval $(call stage_hash,global_place,PLACEMENT,$(STAMPS)/floorplan.done))
$(STAMPS)/global_place.done: $(STAMPS)/global_place.hash
	$(call layout,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)
	$(call write_def,3_3_place_gp,placed.def)
	cp $< $@

$(eval $(call stage_hash,place,PLACEMENT,$(STAMPS)/global_place.done))
$(STAMPS)/place.done: $(STAMPS)/place.hash
	$(call layout,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)
	$(call write_def,3_place,placed.def)
	cp $< $@

# CLOCK TREE
$(eval $(call stage_hash,cts,CLOCK TREE,$(STAMPS)/place.done))
$(STAMPS)/cts.done: $(STAMPS)/cts.hash
	$(call layout,do-cts)
	cp $< $@

# ROUTING
$(eval $(call stage_hash,route,ROUTING,$(STAMPS)/cts.done))
$(STAMPS)/route.done: $(STAMPS)/route.hash
	$(call layout,do-route)
	cp $< $@

# FINISHING
$(eval $(call stage_hash,final,FINISHING,$(STAMPS)/route.done,$(ADDITIONAL_GDS)))
$(STAMPS)/final.done: $(STAMPS)/final.hash
	$(call layout,do-finish do-gds)
	cp $(LAYOUT_RESULTS)/6_final.def $(LEVEL_BUILD)/final.def
	cp $(LAYOUT_RESULTS)/6_final.gds $(LEVEL_BUILD)/final.gds
	cp $(LAYOUT_RESULTS)/6_final.v $(LEVEL_BUILD)/final.v
	cp $< $@

# VIEWS
# Each corner's timing view is written in a session of its own.
VIEWS := $(LEVEL_BUILD)/views
VIEW_CELL_LIBS = $(if $(filter fast,$(1)),$(subst _SS_,_FF_,$(SYNTH_CELL_LIBS)),$(if $(filter typical,$(1)),$(subst _SS_,_TT_,$(SYNTH_CELL_LIBS)),$(SYNTH_CELL_LIBS)))
VIEW_MACRO_LIBS = $(or $(ADDITIONAL_$(call uppercase,$(1))_LIBS),$(ADDITIONAL_LIBS))
uppercase = $(subst slow,SLOW,$(subst fast,FAST,$(subst typical,TYPICAL,$(1))))
VIEW_SESSION = $(call layout_script,flow/views.tcl,VIEW_CORNER=$(1) VIEW_DIR=$(VIEWS) RESULTS_DIR=$(LAYOUT_RESULTS) PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(SDC_FILE) VIEW_LIBS="$(call VIEW_CELL_LIBS,$(1)) $(call VIEW_MACRO_LIBS,$(1))") > $(VIEWS)/$(1).log 2>&1
$(eval $(call stage_hash,views,VIEWS,$(STAMPS)/final.done,flow/views.tcl $(SDC_FILE)))
$(STAMPS)/views.done: $(STAMPS)/views.hash
	mkdir -p $(VIEWS)
	$(call VIEW_SESSION,slow)
	$(call VIEW_SESSION,typical)
	$(call VIEW_SESSION,fast)
	cp $(LEVEL_BUILD)/final.gds $(VIEWS)/$(DESIGN_NAME).gds
	cp $< $@

# STAGE REPORT
# Timing at one corner in functional mode, with the grade in force, and
# global-route congestion.
REPORT_STAGE ?= 3_place
REPORT_CORNER ?= slow
REPORT_LIBS = $(if $(filter fast,$(REPORT_CORNER)),$(subst _SS_,_FF_,$(SYNTH_CELL_LIBS)) $(or $(ADDITIONAL_FAST_LIBS),$(ADDITIONAL_LIBS)),$(SYNTH_CELL_LIBS) $(ADDITIONAL_LIBS))
report:
	mkdir -p $(LEVEL_BUILD)/reports
	$(call layout_script,flow/$(LEVEL)/report.tcl,RESULTS_DIR=$(LAYOUT_RESULTS) STAGE=$(REPORT_STAGE) SDC_FILE=$(SDC_FILE) LIB_FILES="$(REPORT_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) SIGNOFF_MODE=func SIGNOFF_ROLE=$(REPORT_CORNER) ROUTE_CHECK=1 REPORT_DIR=$(LEVEL_BUILD)/reports) \
	  > $(LEVEL_BUILD)/reports/$(REPORT_STAGE)_$(REPORT_CORNER).txt 2>&1
	grep -E "^(wns|tns|worst|Design area)|GRT-9010|overflow" $(LEVEL_BUILD)/reports/$(REPORT_STAGE)_$(REPORT_CORNER).txt

# PICTURE
PICTURE_STAGE ?= 3_place
PICTURE_RESOLUTION ?= 0.15
picture:
	$(call layout_script,flow/$(LEVEL)/write_def.tcl,RESULTS_DIR=$(LAYOUT_RESULTS) STAGE=$(PICTURE_STAGE))
	$(call picture,flow/$(LEVEL)/picture.tcl,DEF_FILE=$(LAYOUT_RESULTS)/$(PICTURE_STAGE).def PICTURE=$(LEVEL_BUILD)/$(LEVEL)_$(PICTURE_STAGE).png PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) PLATFORM_DIR=$(PLATFORM_DIR) LEFS="$(SYNTH_LEFS) $(ADDITIONAL_LEFS)")

# RELEASE BUILD
# Every release is built from the same checkout in three lanes that run side
# by side, each one job at a time on its own threads: the slice's stages
# (SLICE_CORES), the top's stages (TOP_CORES), and the hand-offs
# (HANDOFF_JOBS files at a time, one thread each). A task starts as soon as
# the levels it reads are built. Each task logs to build/release-logs with
# its start and end, and a failed task stops only the tasks that read it.
SLICE_CORES ?= 4
TOP_CORES ?= 8
HANDOFF_JOBS ?= 3
RELEASE_LOGS := build/release-logs

SLICE_TASKS := layout/acc_slice layout/acc_slice_gated layout/acc_slice_spare layout/acc_slice_trunk
TOP_TASKS := layout/sumbe_acc layout/sumbe_acc_eco layout/sumbe_acc_scan_clock layout/sumbe_acc_gated \
  layout/sumbe_acc_spare layout/sumbe_acc_hold_base layout/sumbe_acc_reset_gate
HANDOFF_TASKS := handoff/acc_slice handoff/acc_slice_gated handoff/acc_slice_spare handoff/sumbe_acc \
  handoff/sumbe_acc_eco handoff/sumbe_acc_scan_clock handoff/sumbe_acc_gated handoff/sumbe_acc_spare \
  handoff/sumbe_acc_hold_base handoff/acc_slice_trunk handoff/sumbe_acc_reset_gate handoff/compare
.PHONY: release-logs $(SLICE_TASKS) $(TOP_TASKS) $(HANDOFF_TASKS)

# $(1): task, $(2): command. Start, end and status go to the task's log.
define release_task
	@name=$$(echo $(1) | tr '/+' '__'); log=$(RELEASE_LOGS)/$$name.log; \
	echo "start $(1) $$(date -u +%FT%TZ)"; \
	echo "start $$(date +%s)" > $$log; \
	{ unset MAKEFLAGS MFLAGS; $(2); } >> $$log 2>&1; status=$$?; \
	echo "end $$(date +%s) status $$status" >> $$log; \
	grep -E '^(SIGNOFF|CHECK|PASS|FAIL) ' $$log | sed "s|^|$(1): |" | tail -20; \
	echo "end $(1) $$(date -u +%FT%TZ) status $$status"; \
	exit $$status
endef

release-logs: $(GRADE)
	@mkdir -p $(RELEASE_LOGS)
	@rm -f $(RELEASE_LOGS)/*

slice_make = $(call level_make,acc_slice,NUM_CORES=$(SLICE_CORES) $(1))
top_make = $(call level_make,sumbe_acc,NUM_CORES=$(TOP_CORES) $(1))
handoff_make = $(call level_make,$(1),-j $(HANDOFF_JOBS) HANDOFF_THREADS=1 $(2))

layout/acc_slice: | release-logs
	$(call release_task,$@,$(call slice_make,views))
layout/acc_slice_gated: layout/acc_slice
	$(call release_task,$@,$(call slice_make,gated-views))
layout/acc_slice_spare: layout/acc_slice_gated
	$(call release_task,$@,$(call slice_make,spare-views))
layout/acc_slice_trunk: layout/acc_slice_spare
	$(call release_task,$@,$(call slice_make,trunk-views))

layout/sumbe_acc: layout/acc_slice
	$(call release_task,$@,$(call top_make,views))
layout/sumbe_acc_eco: layout/sumbe_acc
	$(call release_task,$@,$(call top_make,eco-views))
layout/sumbe_acc_scan_clock: layout/sumbe_acc_eco layout/acc_slice_gated
	$(call release_task,$@,$(call top_make,scan-clock-views))
layout/sumbe_acc_gated: layout/sumbe_acc_scan_clock
	$(call release_task,$@,$(call top_make,gated-top-views))
layout/sumbe_acc_spare: layout/sumbe_acc_gated layout/acc_slice_spare
	$(call release_task,$@,$(call top_make,spare-views))
layout/sumbe_acc_hold_base: layout/sumbe_acc_spare
	$(call release_task,$@,$(call top_make,hold-base-views))
layout/sumbe_acc_reset_gate: layout/sumbe_acc_hold_base layout/acc_slice_trunk
	$(call release_task,$@,$(call top_make,reset-gate-views))

handoff/acc_slice: layout/acc_slice
	$(call release_task,$@,$(call handoff_make,acc_slice,handoff-level))
handoff/acc_slice_gated: handoff/acc_slice layout/acc_slice_gated
	$(call release_task,$@,$(call handoff_make,acc_slice,gated-handoff))
handoff/acc_slice_spare: handoff/acc_slice_gated layout/acc_slice_spare
	$(call release_task,$@,$(call handoff_make,acc_slice,spare-handoff))
handoff/sumbe_acc: handoff/acc_slice_spare layout/sumbe_acc
	$(call release_task,$@,$(call handoff_make,sumbe_acc,handoff-level))
handoff/sumbe_acc_eco: handoff/sumbe_acc layout/sumbe_acc_eco
	$(call release_task,$@,$(call handoff_make,sumbe_acc,eco-handoff))
handoff/sumbe_acc_scan_clock: handoff/sumbe_acc_eco layout/sumbe_acc_scan_clock
	$(call release_task,$@,$(call handoff_make,sumbe_acc,scan-clock-handoff))
handoff/sumbe_acc_gated: handoff/sumbe_acc_scan_clock layout/sumbe_acc_gated
	$(call release_task,$@,$(call handoff_make,sumbe_acc,gated-top-handoff))
handoff/sumbe_acc_spare: handoff/sumbe_acc_gated layout/sumbe_acc_spare
	$(call release_task,$@,$(call handoff_make,sumbe_acc,spare-handoff))
handoff/sumbe_acc_hold_base: handoff/sumbe_acc_spare layout/sumbe_acc_hold_base
	$(call release_task,$@,$(call handoff_make,sumbe_acc,hold-base-handoff))
handoff/acc_slice_trunk: handoff/sumbe_acc_hold_base layout/acc_slice_trunk
	$(call release_task,$@,$(call handoff_make,acc_slice,trunk-handoff))
handoff/sumbe_acc_reset_gate: handoff/acc_slice_trunk layout/sumbe_acc_reset_gate
	$(call release_task,$@,$(call handoff_make,sumbe_acc,reset-gate-handoff))

# The earlier releases are signed off while their hand-offs equal the
# table's; a hand-off that the table does not hold is listed and not judged.
handoff/compare: handoff/sumbe_acc_reset_gate
	$(call release_task,$@,$(MAKE) --no-print-directory handoff-compare)

handoff:
	@$(MAKE) --no-print-directory -k -j 3 $(HANDOFF_TASKS); \
	$(MAKE) --no-print-directory release-summary RELEASE_TASKS="$(SLICE_TASKS) $(TOP_TASKS) $(HANDOFF_TASKS)"

# SIGN-OFF
# make signoff builds every release as above, compares the hand-offs with
# the digest table, and signs off release 1.6's slice and top, with the
# project's checks of both. The slice's run takes the slice lane once its
# level is built, and the top's run the top lane once the top is built and
# the slice's run, whose report it reads, is done. The checks of the top
# run in the slice lane. make signoff-all signs off every configuration
# after the build, for a change to a stage that the releases share.
# SIGNOFF_FLAGS passes options such as --record to the sign-off runs.
SIGNOFF_FLAGS ?=
SIGNOFF_TASKS := signoff/acc_slice_trunk checks/acc_slice+trunk-checks signoff/sumbe_acc_reset_gate \
  checks/sumbe_acc+reset-gate-checks
.PHONY: signoff signoff-all $(SIGNOFF_TASKS)

signoff/acc_slice_trunk: layout/acc_slice_trunk
	$(call release_task,$@,signoff run -j $(SLICE_CORES) $(SIGNOFF_FLAGS) signoff/acc_slice_trunk.toml)
checks/acc_slice+trunk-checks: signoff/acc_slice_trunk
	$(call release_task,$@,$(call level_make,acc_slice,-k trunk-checks))
signoff/sumbe_acc_reset_gate: layout/sumbe_acc_reset_gate signoff/acc_slice_trunk
	$(call release_task,$@,signoff run -j $(TOP_CORES) $(SIGNOFF_FLAGS) signoff/sumbe_acc_reset_gate.toml)
checks/sumbe_acc+reset-gate-checks: checks/acc_slice+trunk-checks layout/sumbe_acc_reset_gate
	$(call release_task,$@,$(call level_make,sumbe_acc,-k reset-gate-checks))

signoff:
	@$(MAKE) --no-print-directory -k -j 3 $(HANDOFF_TASKS) $(SIGNOFF_TASKS); \
	$(MAKE) --no-print-directory release-summary RELEASE_TASKS="$(SLICE_TASKS) $(TOP_TASKS) $(HANDOFF_TASKS) $(SIGNOFF_TASKS)"

# A task that never ran counts as failed.
.PHONY: release-summary
release-summary:
	@failed=0; \
	for task in $(RELEASE_TASKS); do \
	  log=$(RELEASE_LOGS)/$$(echo $$task | tr '/+' '__').log; \
	  set -- $$(grep '^start ' $$log 2>/dev/null) $$(grep '^end ' $$log 2>/dev/null); \
	  if [ "$$6" = 0 ]; then echo "PASS $$task $$(( $$4 - $$2 )) s"; \
	  else echo "FAIL $$task (status $${6:-none})"; failed=1; fi; \
	done; \
	exit $$failed

# ALL CONFIGURATIONS
# Every configuration and every level's checks after the whole build,
# SIGNOFF_JOBS at a time on SIGNOFF_CORES threads each; a top waits for the
# run of the slice whose report it reads.
SIGNOFF_CORES ?= 4
SIGNOFF_JOBS ?= 3
SIGNOFF_LOGS := build/signoff-logs
SIGNOFF_CONFIGS := acc_slice sumbe_acc sumbe_acc_eco acc_slice_gated sumbe_acc_gated sumbe_acc_scan_clock \
  acc_slice_spare sumbe_acc_spare sumbe_acc_hold_base acc_slice_trunk sumbe_acc_reset_gate
SIGNOFF_CHECKS := acc_slice+checks sumbe_acc+checks sumbe_acc+eco-checks acc_slice+gated-checks \
  sumbe_acc+gated-checks sumbe_acc+scan-clock-checks acc_slice+spare-checks sumbe_acc+spare-checks \
  sumbe_acc+hold-base-checks acc_slice+trunk-checks sumbe_acc+reset-gate-checks
SIGNOFF_ALL_TASKS := $(addprefix signoff-all/,$(SIGNOFF_CONFIGS)) $(addprefix checks-all/,$(SIGNOFF_CHECKS))
.PHONY: $(SIGNOFF_ALL_TASKS)

signoff-all:
	@$(MAKE) --no-print-directory -k -j 3 $(HANDOFF_TASKS); \
	$(MAKE) --no-print-directory release-summary RELEASE_TASKS="$(SLICE_TASKS) $(TOP_TASKS) $(HANDOFF_TASKS)" || exit 1
	@mkdir -p $(SIGNOFF_LOGS)
	@rm -f $(SIGNOFF_LOGS)/*
	@$(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) $(SIGNOFF_ALL_TASKS)
	@failed=0; \
	for task in $(SIGNOFF_ALL_TASKS); do \
	  name=$$(echo $$task | tr '/+' '__'); \
	  status=$$(cat $(SIGNOFF_LOGS)/$$name.status 2>/dev/null || echo missing); \
	  if [ "$$status" = 0 ]; then echo "PASS $$task"; else echo "FAIL $$task ($$status)"; failed=1; fi; \
	done; \
	exit $$failed

# $(1): task, $(2): command. The task always succeeds, so that the others
# run; its status goes beside its log.
define signoff_task
	@echo "running $(1)"
	@name=$$(echo $(1) | tr '/+' '__'); \
	{ unset MAKEFLAGS MFLAGS; $(2); } > $(SIGNOFF_LOGS)/$$name.log 2>&1; echo $$? > $(SIGNOFF_LOGS)/$$name.status; \
	grep -E '^SIGNOFF |^CHECK |project checks' $(SIGNOFF_LOGS)/$$name.log | sed "s|^|$(1): |" | tail -20
endef

$(addprefix signoff-all/,$(SIGNOFF_CONFIGS)):
	$(call signoff_task,$@,signoff run -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) signoff/$(notdir $@).toml)

$(addprefix checks-all/,$(SIGNOFF_CHECKS)):
	$(call signoff_task,$@,$(call level_make,$(word 1,$(subst +, ,$(notdir $@))),-k $(word 2,$(subst +, ,$(notdir $@)))))

# A top reads the report of its slice's run.
signoff-all/sumbe_acc signoff-all/sumbe_acc_eco: | signoff-all/acc_slice
signoff-all/sumbe_acc_gated signoff-all/sumbe_acc_scan_clock: | signoff-all/acc_slice_gated
signoff-all/sumbe_acc_spare signoff-all/sumbe_acc_hold_base: | signoff-all/acc_slice_spare
signoff-all/sumbe_acc_reset_gate: | signoff-all/acc_slice_trunk

include scripts/checks.mk
include scripts/ci.mk
include scripts/eco.mk
include scripts/gated.mk
include scripts/scan_clock.mk
include scripts/spare.mk
include scripts/hold_base.mk
include scripts/hold_base_checks.mk
include scripts/hold_base_bench.mk
include scripts/reset_gate.mk
include scripts/reset_gate_checks.mk
include scripts/reset_gate_bench.mk
