# HAND-OFF
# Each level's files gathered from its final database into
# build/handoff/LEVEL and checked complete, and the same for every later
# release of either level in a folder of its own beside it. Each level
# runs in a make of its own, without the settings of the level before it.
HANDOFF ?= $(BUILD)/handoff
HANDOFF_THREADS ?= 4

.PHONY: handoff-level handoff-check

HANDOFF_DIR = $(HANDOFF)/$(LEVEL)
HANDOFF_WORK = $(HANDOFF)/work/$(LEVEL)
HANDOFF_NAME = $(HANDOFF_DIR)/$(DESIGN_NAME)
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_FILES = $(addprefix $(DESIGN_NAME),.odb .def .gds .lef .v _physical.v \
    $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),_$(mode)_$(corner).sdc))) \
  grade.tcl grade_setup.tcl

handoff-level: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES))
	$(handoff_check)

handoff-check:
	$(handoff_check)

# COMPLETENESS
# Every file present and not empty, and no empty cell in the GDS beyond those
# the merge may leave empty. Only then is MANIFEST.tsv written.
handoff_check = $(call run_check,handoff,python3 scripts/check_handoff.py --dir $(HANDOFF_DIR) \
  --gds $(DESIGN_NAME).gds --allow-empty '$(GDS_ALLOW_EMPTY)' --source $(LEVEL_BUILD) \
  --commit $$(git describe --always --dirty --abbrev=7) $(HANDOFF_FILES))

# FROM THE BUILD
# The routed database, the DEF and GDS that sign-off reads (the top's with the
# slices merged), the abstract, each corner's timing view and the grade.
# $(1): hand-off file, $(2): its source
define handoff_copy
$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(eval $(call handoff_copy,$(HANDOFF_NAME).odb,$(LAYOUT_RESULTS)/6_final.odb))
$(eval $(call handoff_copy,$(HANDOFF_NAME).def,$(LEVEL_BUILD)/final.def))
$(eval $(call handoff_copy,$(HANDOFF_NAME).gds,$(LEVEL_BUILD)/final.gds))
$(eval $(call handoff_copy,$(HANDOFF_NAME).lef,$(LEVEL_BUILD)/views/$(DESIGN_NAME).lef))
$(eval $(call handoff_copy,$(HANDOFF_NAME)_SS.lib,$(LEVEL_BUILD)/views/$(DESIGN_NAME)_slow.lib))
$(eval $(call handoff_copy,$(HANDOFF_NAME)_TT.lib,$(LEVEL_BUILD)/views/$(DESIGN_NAME)_typical.lib))
$(eval $(call handoff_copy,$(HANDOFF_NAME)_FF.lib,$(LEVEL_BUILD)/views/$(DESIGN_NAME)_fast.lib))
$(eval $(call handoff_copy,$(HANDOFF_DIR)/grade.tcl,$(BUILD)/grade/grade.tcl))
$(eval $(call handoff_copy,$(HANDOFF_DIR)/grade_setup.tcl,scripts/grade_setup.tcl))

# NETLISTS
# Both from the final database in one session of the layout tool, which alone
# reads it.
$(HANDOFF_NAME).v $(HANDOFF_NAME)_physical.v: NUM_CORES = $(HANDOFF_THREADS)
$(HANDOFF_NAME).v $(HANDOFF_NAME)_physical.v &: $(LAYOUT_RESULTS)/6_final.odb scripts/handoff_netlist.tcl
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	@echo "handoff: netlists from $<"
	@$(call layout_script,scripts/handoff_netlist.tcl,HANDOFF_ODB=$< HANDOFF_NETLIST=$(HANDOFF_NAME).v \
	  HANDOFF_PHYSICAL_NETLIST=$(HANDOFF_NAME)_physical.v) > $(HANDOFF_WORK)/netlist.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/netlist.log; exit 1; }
	@grep '^handoff:' $(HANDOFF_WORK)/netlist.log

# PARASITICS
# Extracted from the final DEF in OpenROAD with sign-off's rules and via
# resistance, a session for each corner, so that each file equals the one
# sign-off times at that corner. The layout tool's own extractor gives about
# 8% more capacitance. Sign-off's own files are not taken, because its run
# follows the hand-off and may belong to an earlier database.
HANDOFF_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(SYNTH_LEFS) $(ADDITIONAL_LEFS)
$(HANDOFF_NAME)_%.spef: $(LEVEL_BUILD)/final.def scripts/handoff_spef.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)
	@echo "handoff: SPEF at $* from $<"
	@HANDOFF_LEFS="$(HANDOFF_LEFS)" HANDOFF_DEF=$< HANDOFF_CORNER=$* HANDOFF_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  HANDOFF_SPEF=$@ $(OPENROAD) -no_init -threads $(HANDOFF_THREADS) -exit scripts/handoff_spef.tcl \
	  > $(HANDOFF_WORK)/spef_$*.log 2>&1 || { tail -20 $(HANDOFF_WORK)/spef_$*.log; exit 1; }

# CONSTRAINTS
# One file for each mode and corner, written as the timer holds them after the
# project's constraints are read for that mode and the corner's role. Each
# stands alone, with the grade's derates, the case analysis and the reference
# register of the port budgets resolved. The corners differ in the register
# files' derates and may differ in that register.
HANDOFF_LIBERTY := $(HANDOFF)/work/liberty
HANDOFF_TYPICAL_ONLY_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
handoff_role = $(if $(filter SS,$(1)),slow,$(if $(filter TT,$(1)),typical,fast))
handoff_macro_libs = $(or $(ADDITIONAL_$(subst SS,SLOW,$(subst TT,TYPICAL,$(subst FF,FAST,$(1))))_LIBS),$(ADDITIONAL_LIBS))
handoff_libs = $(foreach library,$(subst _SS_,_$(1)_,$(SYNTH_CELL_LIBS)),$(if $(findstring _SEQ_,$(library)),$(HANDOFF_LIBERTY)/$(notdir $(library)),$(library))) \
  $(sort $(call handoff_macro_libs,$(1)) $(HANDOFF_TYPICAL_ONLY_LIBS))

# The kit's clock gate has its rising arc only as the default beside two
# conditional falling arcs, so with test_mode held high in shift the timer
# drops the rising edge at every gated register. Sign-off reads the falling
# arcs without their condition, and so do these sessions.
$(HANDOFF_LIBERTY)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	@sed '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d}' $< > $@

# $(1): mode, $(2): corner
define handoff_sdc
$(HANDOFF_NAME)_$(1)_$(2).sdc: $(HANDOFF_NAME)_$(2).spef $(LEVEL_BUILD)/final.def $(SDC_FILE) $(BUILD)/grade/grade.tcl \
  scripts/handoff_sdc.tcl $(call handoff_libs,$(2))
	@mkdir -p $(HANDOFF_WORK)
	@echo "handoff: SDC in $(1) at $(2) from $(SDC_FILE)"
	@HANDOFF_LIBS="$(call handoff_libs,$(2))" HANDOFF_LEFS="$(HANDOFF_LEFS)" HANDOFF_DEF=$(LEVEL_BUILD)/final.def \
	  HANDOFF_SPEF=$(HANDOFF_NAME)_$(2).spef HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_ROLE=$(call handoff_role,$(2)) \
	  SDC_FILE=$(SDC_FILE) HANDOFF_SDC=$$@ $(OPENROAD) -no_init -threads $(HANDOFF_THREADS) -exit scripts/handoff_sdc.tcl \
	  > $(HANDOFF_WORK)/sdc_$(1)_$(2).log 2>&1 || { tail -20 $(HANDOFF_WORK)/sdc_$(1)_$(2).log; exit 1; }
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc,$(mode),$(corner)))))

# DIGESTS
# runs/handoff_digests.tsv holds every hand-off file's digest from a clean
# sign-off build (a GDS with its header dates zeroed, a SPEF without its
# date line), so that a later build shows whether each release's files
# came out unchanged. handoff-compare first sees the comparison fail on a
# table with one digest changed (tests/cases/handoff_digest_changed.sh),
# then compares the build.
HANDOFF_DIGESTS := runs/handoff_digests.tsv
HANDOFF_DIGEST_FAULT := build/checks/faults/handoff_digests.tsv
.PHONY: handoff-digests handoff-compare
handoff-digests:
	python3 scripts/handoff_digests.py --handoff $(HANDOFF) --write $(HANDOFF_DIGESTS) \
	  --source "the hand-off of commit $$(git describe --always --dirty --abbrev=7)"

handoff-compare:
	@mkdir -p $(dir $(HANDOFF_DIGEST_FAULT))
	@sh tests/cases/handoff_digest_changed.sh $(HANDOFF_DIGESTS) $(HANDOFF_DIGEST_FAULT)
	@if python3 scripts/handoff_digests.py --handoff $(HANDOFF) --compare $(HANDOFF_DIGEST_FAULT) > $(HANDOFF_DIGEST_FAULT).log 2>&1; then \
	  echo "FAIL fault handoff_digest_changed: the comparison passed"; exit 1; \
	elif grep -q '^CHECK FAIL' $(HANDOFF_DIGEST_FAULT).log && grep -q '^FAIL .*differ' $(HANDOFF_DIGEST_FAULT).log; then \
	  echo "PASS fault handoff_digest_changed: $$(grep -m1 '^FAIL .*differ' $(HANDOFF_DIGEST_FAULT).log)"; \
	else \
	  cat $(HANDOFF_DIGEST_FAULT).log; echo "FAIL fault handoff_digest_changed: no 'FAIL ... differ' line"; exit 1; \
	fi
	python3 scripts/handoff_digests.py --handoff $(HANDOFF) --compare $(HANDOFF_DIGESTS)
