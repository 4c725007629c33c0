# PROJECT CHECKS
# Paths stay relative to the project's root, so that a check run in a copy of
# the project reads the copy's build folder and not the original one.

.PHONY: check-floorplan check-trunks check-vt check-hier-timing check-scan-shift check-xprop check-latency checks

include tools/checks.mk

CHECK_LOGS := build/checks
CHECK_THREADS := 4
CHECK_TAG ?= $(LEVEL)
CHECK_RTL ?= rtl
CHECK_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(SYNTH_LEFS) $(ADDITIONAL_LEFS)

# $(1): check name, $(2): command. A run that ends without its verdict line
# fails, whatever its exit status. A failing run whose every FAIL line is on
# the pending list for this tag and check is open, and passes the target.
PENDING_FILE ?= tb/pending
define run_check
	@mkdir -p $(CHECK_LOGS)
	@$(2) > $(CHECK_LOGS)/$(1)_$(CHECK_TAG).log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|INFO|CHECK) ' $(CHECK_LOGS)/$(1)_$(CHECK_TAG).log; \
	if [ $$status -ne 0 ] || ! grep -q '^CHECK PASS$$' $(CHECK_LOGS)/$(1)_$(CHECK_TAG).log; then \
	  if ! grep -q '^CHECK ' $(CHECK_LOGS)/$(1)_$(CHECK_TAG).log; then \
	    tail -5 $(CHECK_LOGS)/$(1)_$(CHECK_TAG).log; \
	    echo "FAIL $(1) ended with status $$status and no verdict"; \
	    echo "CHECK FAIL"; \
	    exit 1; \
	  fi; \
	  echo "pending items of $(1) at $(CHECK_TAG):"; \
	  python3 scripts/check_pending.py --log $(CHECK_LOGS)/$(1)_$(CHECK_TAG).log --tag $(CHECK_TAG) --check $(1) --pending $(PENDING_FILE); \
	fi
endef

# FLOORPLAN
# CI runs it on the global placement; a full run on the detailed placement.
FLOORPLAN_DEF ?= build/$(LEVEL)/placed.def
OUTLINE_DEF ?= build/$(LEVEL)/floorplan.def
check-floorplan:
	$(call run_check,floorplan,CHECK_DEF=$(FLOORPLAN_DEF) CHECK_OUTLINE_DEF=$(OUTLINE_DEF) CHECK_CONFIG=$(CONFIG) CHECK_LEFS="$(CHECK_LEFS)" $(OPENROAD) -no_init -threads $(CHECK_THREADS) -exit scripts/check_floorplan.tcl)

# CLOCK TRUNKS AND THRESHOLDS
ROUTED_DEF ?= build/$(LEVEL)/final.def
check-trunks:
	$(call run_check,trunks,CHECK_DEF=$(ROUTED_DEF) CHECK_LEFS="$(CHECK_LEFS)" $(OPENROAD) -no_init -threads $(CHECK_THREADS) -exit scripts/check_trunks.tcl)

check-vt:
	$(call run_check,vt,CHECK_DEF=$(ROUTED_DEF) CHECK_LEFS="$(CHECK_LEFS)" $(OPENROAD) -no_init -threads $(CHECK_THREADS) -exit scripts/check_vt.tcl)

# FLAT TIMING
# The slice is read as its routed netlist under every instance at the top.
# The kit's clock gate has its rising arc only as the default beside two
# conditional falling arcs, so with test_mode held high in shift the timer
# drops the rising edge at every gated register. The sequential libraries
# are therefore read from copies whose falling arcs have no condition,
# written whole before they take their names, since checks run side by side.
CHECK_LIBERTY := build/checks/liberty
CHECK_SLOW_LIBS = $(foreach library,$(SYNTH_CELL_LIBS),$(if $(findstring _SEQ_,$(library)),$(CHECK_LIBERTY)/$(notdir $(library)),$(library))) \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
CHECK_FAST_LIBS = $(subst _SS_,_FF_,$(CHECK_SLOW_LIBS))
CHECK_MACRO_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(SYNTH_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

$(CHECK_LIBERTY)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	@sed '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d}' $< > $@.$$$$ && mv $@.$$$$ $@

SLICE_NETLIST ?= build/acc_slice/views/acc_slice.v
SLICE_SPEF ?= build/acc_slice/views/acc_slice.spef
ifeq ($(LEVEL),acc_slice)
HIER_TIMING_DESIGN = CHECK_TOP=acc_slice CHECK_NETLISTS="$(SLICE_NETLIST)" CHECK_SPEF=$(SLICE_SPEF)
else
TOP_SPEF ?= build/$(LEVEL)/results/asap7/$(LEVEL)/base/6_final.spef
TOP_NETLIST ?= build/$(LEVEL)/final.v
HIER_TIMING_DESIGN = CHECK_TOP=$(LEVEL) CHECK_NETLISTS="$(SLICE_NETLIST) $(TOP_NETLIST)" CHECK_SPEF=$(TOP_SPEF) \
  CHECK_BLOCK=acc_slice CHECK_BLOCK_SPEF=$(SLICE_SPEF)
endif

check-hier-timing: $(filter $(CHECK_LIBERTY)/%,$(CHECK_SLOW_LIBS) $(CHECK_FAST_LIBS))
	$(call run_check,hier_timing,$(call timing_script,scripts/check_hier_timing.tcl,$(HIER_TIMING_DESIGN) CHECK_SDC=constraints/$(LEVEL).sdc CHECK_LEFS="$(CHECK_MACRO_LEFS)" \
	  CHECK_SLOW_LIBS="$(CHECK_SLOW_LIBS)" CHECK_FAST_LIBS="$(CHECK_FAST_LIBS)"))

# SCAN SHIFT
# At the top the slices stand as their ports, since their chains are shifted
# at their own level.
SCAN_NETLIST ?= build/$(LEVEL)/final.v
ifeq ($(LEVEL),acc_slice)
SCAN_CLOCK = clk
else
SCAN_CLOCK = scan_clk
SCAN_STUBS ?= build/acc_slice/final.v
endif
check-scan-shift:
	$(call run_check,scan_shift,python3 scripts/check_scan_shift.py --top $(LEVEL) --clock $(SCAN_CLOCK) \
	  --work build/checks/scan/$(CHECK_TAG) --netlist $(SCAN_NETLIST) --model rtl/macros/fakeregfile_128x64.sv \
	  $(if $(SCAN_STUBS),--stub $(SCAN_STUBS)) --liberty $(SYNTH_CELL_LIBS))

# UNKNOWNS AFTER RESET
XPROP_BENCH = $(if $(filter acc_slice,$(LEVEL)),xprop_slice_tb,xprop_top_tb)
XPROP_SOURCES = $(CHECK_RTL)/sumbe_pkg.sv $(filter-out $(CHECK_RTL)/sumbe_pkg.sv,$(wildcard $(CHECK_RTL)/*.sv)) $(CHECK_RTL)/macros/fakeregfile_128x64.sv \
  scripts/check_xprop.sv $(addprefix -v $(PLATFORM_DIR)/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v)
check-xprop:
	$(call run_check,xprop,tools/xprop.sh $(XPROP_BENCH) $(XPROP_SOURCES))

checks: check-floorplan check-trunks check-vt check-hier-timing check-scan-shift check-xprop check-latency

# WEST PORT TO SRAM WRITE
# Single products into an idle block, counted at the register files' write
# enables in simulation; the limit is 13 cycles.
check-latency:
	@mkdir -p $(CHECK_LOGS)
	LATENCY_RTL=$(CHECK_RTL) LATENCY_BUILD=build/bench/latency_$(CHECK_TAG) bash tests/latency/measure_latency.sh \
	  > $(CHECK_LOGS)/latency_$(CHECK_TAG).log 2>&1 || { tail -5 $(CHECK_LOGS)/latency_$(CHECK_TAG).log; echo "CHECK FAIL"; exit 1; }
	grep -E "^(FIGURE|LATENCY)" $(CHECK_LOGS)/latency_$(CHECK_TAG).log
