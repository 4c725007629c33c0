# DESIGN
export DESIGN_NAME = sumbe_acc
export DESIGN_NICKNAME = sumbe_acc
export PLATFORM = asap7
export VERILOG_FILES = $(addprefix $(abspath $(DESIGN_DIR)/../../rtl)/, \
  sumbe_pkg.sv acc_clock_gate.sv acc_clock_mux.sv acc_reset_sync.sv acc_west_in.sv acc_sort.sv \
  acc_merge.sv acc_port_fifo.sv acc_crossbar.sv acc_config.sv acc_spine_stage.sv \
  acc_drain_join.sv acc_drain_sched.sv acc_east_out.sv sumbe_acc.sv)
export SDC_FILE = $(abspath $(DESIGN_DIR)/../../constraints/sumbe_acc.sdc)

export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_FAST_LIBS)

# The slice is a hardened block, read as its abstract and timing views.
export ADDITIONAL_LEFS = $(abspath $(DESIGN_DIR)/../../build/acc_slice/views/acc_slice.lef)
export ADDITIONAL_SLOW_LIBS = $(abspath $(DESIGN_DIR)/../../build/acc_slice/views/acc_slice_slow.lib)
export ADDITIONAL_FAST_LIBS = $(abspath $(DESIGN_DIR)/../../build/acc_slice/views/acc_slice_fast.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# FLOORPLAN
# The spine's height and the front end's share of its length are derived in
# the plan from the top's synthesized area and its wiring.
export SPINE_HEIGHT ?= 60.0
export FRONT_END_SHARE ?= 0.65
export PRE_FLOORPLAN_TCL = $(DESIGN_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macros.tcl
export MACRO_PLACE_HALO = 1.08 1.08
# Rows are cut across the 10 um channels between slice columns, which then
# carry wires only: no cells crowd the routes into the slices' corners, and no
# row too short for taps is left.
export MACRO_ROWS_HALO_X = 5.2
export MACRO_ROWS_HALO_Y = 1.08
export POST_MACRO_PLACE_TCL = $(DESIGN_DIR)/regions.tcl
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(DESIGN_DIR)/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/regions_clear.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export PLACE_DENSITY = 0.50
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
export TRUNK_LAYERS = M6 M7
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# ROUTING
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M6
export MAX_ROUTING_LAYER = M7
export ROUTING_LAYER_ADJUSTMENT = 0.25
# Hold is repaired once more on the extracted routes, with 5 ps kept in hand.
export POST_DETAIL_ROUTE_TCL = $(ROUTED_REPAIR_TCL)
export ROUTED_HOLD_MARGIN = 5

# FINISHING
# The slice's own GDS is merged in. Its register files have no layout.
export ADDITIONAL_GDS = $(abspath $(DESIGN_DIR)/../../build/acc_slice/final.gds)
export GDS_ALLOW_EMPTY = fake.*
export PRE_FINAL_REPORT_TCL = $(DESIGN_DIR)/final_rc.tcl

# VIEWS
# The typical view of the slice serves the top's own typical view alone.
export ADDITIONAL_TYPICAL_LIBS = $(abspath $(DESIGN_DIR)/../../build/acc_slice/views/acc_slice_typical.lib)
