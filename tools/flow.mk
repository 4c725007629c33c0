# Synthesis runs gatesyn; placement, clock tree, routing and the views run
# laypnr under the ORFS make flow. Only the stage recipes below name them.

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
NUM_CORES ?= 8

GATESYN := gatesyn
LAYPNR := /usr/local/bin/laypnr
OPENROAD := openroad

# LIBRARIES FOR SYNTHESIS
# Slow corner, every threshold; the first file sets the time unit.
SYNTH_VT := LVT RVT SLVT
SYNTH_CELL_LIBS := $(foreach vt,$(SYNTH_VT),$(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*)))
SYNTH_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# CELLS KEPT OUT
# DFFHQx4 has no scan twin, and the scan swap needs DFFHQN. Scan flops and
# clock gates come from the swap and the RTL's wrapper alone. The *xp* cells
# stay out for congestion, as the platform has it. The reset synchronizer
# alone keeps its asynchronous flops, which stay off the chains.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DHL* DLL* SDF* ICG*
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DHL* DLL* ICG*

# CLOCK TREE
# The tree builder trades skew for slack unless a bound is given.
CTS_TOOL_ARGS := -max_skew 40

# SYNTHESIS
# $(1): output folder, $(2): sources, $(3): macro libraries, $(4): macro LEFs
define synthesize
	mkdir -p $(1)
	NUM_CORES=$(NUM_CORES) DESIGN_NAME=$(DESIGN_NAME) SDC_FILE=$(SDC_FILE) \
	SYNTH_SDC_DIR=$(CURDIR) SYNTH_OUT=$(1) SYNTH_SOURCES="$(2)" \
	SYNTH_CELL_LIBS="$(SYNTH_CELL_LIBS)" SYNTH_MACRO_LIBS="$(3)" \
	TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef SYNTH_LEFS="$(SYNTH_LEFS) $(4)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	$(GATESYN) --run-record $(1)/run.json $(CURDIR)/tools/synth.tcl > $(1)/synth.log 2>&1 \
	  || { tail -40 $(1)/synth.log; exit 1; }
	grep -E "FLOW-04[0-9]|PROOF-001|Warning" $(1)/synth.log | head -40
endef

# LAYOUT
# ORFS decides nothing by file dates here: each call names do- targets, and
# -o keeps it from rebuilding the netlist that synthesis handed over.
LAYOUT_RESULTS = $(LEVEL_BUILD)/results/asap7/$(DESIGN_NICKNAME)/base
LAYOUT_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(LEVEL)/config.mk \
  WORK_HOME=$(LEVEL_BUILD) \
  OPENROAD_EXE=$(LAYPNR) \
  SYNTH_NETLIST_FILES=$(LEVEL_BUILD)/synth/netlist.v \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(LAYOUT_DONT_USE)' \
  CTS_ARGS='$(CTS_ARGS) $(CTS_TOOL_ARGS)' \
  TRUNK_LAYERS_TCL=$(CURDIR)/tools/trunk_layers.tcl \
  LAYOUT_PARTS_TCL=$(CURDIR)/tools/layout_parts.tcl \
  ROUTED_REPAIR_TCL=$(CURDIR)/tools/routed_repair.tcl \
  EXTRACT_TCL=$(CURDIR)/tools/extract.tcl \
  -o $(LAYOUT_RESULTS)/1_2_yosys.v -o $(LAYOUT_RESULTS)/1_2_yosys.sdc

# $(1): ORFS targets
define layout
	$(LAYOUT_MAKE) $(1)
endef

# Hands the netlist and the constraints to the layout flow. The constraints
# are sourced from where they stand, since they find their helpers from there.
define import_netlist
	mkdir -p $(LAYOUT_RESULTS)
	cp $(LEVEL_BUILD)/synth/netlist.v $(LAYOUT_RESULTS)/1_2_yosys.v
	echo "source $(abspath $(SDC_FILE))" > $(LAYOUT_RESULTS)/1_2_yosys.sdc
	$(call layout,do-1_synth)
endef

# A script of OpenROAD commands on a saved step, in laypnr.
# $(1): script, $(2): variables for it
define layout_script
	EXTRACT_TCL=$(CURDIR)/tools/extract.tcl $(2) $(LAYPNR) -no_init -threads $(NUM_CORES) -exit $(1)
endef

# Pictures come from openroad, since laypnr draws none.
define picture
	QT_QPA_PLATFORM=offscreen $(2) $(OPENROAD) -no_init -exit $(1)
endef
