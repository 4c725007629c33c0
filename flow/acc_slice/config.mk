# DESIGN
export DESIGN_NAME = acc_slice
export DESIGN_NICKNAME = acc_slice
export PLATFORM = asap7
export VERILOG_FILES = $(addprefix $(abspath $(DESIGN_DIR)/../../rtl)/, \
  sumbe_pkg.sv acc_clock_gate.sv acc_sram.sv acc_slot_fifo.sv acc_slice_touched.sv \
  acc_slice_pipe.sv acc_slice_drain.sv acc_slice.sv)
export SDC_FILE = $(abspath $(DESIGN_DIR)/../../constraints/acc_slice.sdc)

export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(DESIGN_DIR)/outline.tcl
export FOOTPRINT_TCL = $(DESIGN_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macros.tcl
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl
export POST_PDN_TCL = $(DESIGN_DIR)/pin_access.tcl

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/scan_stitch.tcl
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
# Timing-driven placement weights nets but keeps none of its own buffers,
# which the later repairs would size and place better.
export GPL_KEEP_OVERFLOW = 0
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100

# CLOCK TREE
export PRE_CTS_TCL = $(DESIGN_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(DESIGN_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
export TRUNK_LAYERS = M5 M6
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# ROUTING
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M5
export MAX_ROUTING_LAYER = M6
export ROUTING_LAYER_ADJUSTMENT = 0.25

# FINISHING
# Filler cells go in with routing. The platform has no metal fill rules, so
# USE_FILL stays off. The register files have no GDS of their own.
export GDS_ALLOW_EMPTY = fake.*
