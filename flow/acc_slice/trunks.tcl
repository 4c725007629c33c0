# RELEASE 1.6: SLICE CLOCK TRUNKS
# Routes again, on M5 and M6, the trunks of release 1.4's spare slice that
# the trunk check fails. The nets near them may move to make way, and every
# other net is held. No cell changes.

# START
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_ODB)
read_sdc $::env(ECO_START_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
source $::env(EXTRACT_TCL)
extract_for_timing

source $::env(TRUNK_LAYERS_ECO_TCL)
source $::env(SPARE_LAYOUT_TCL)
source $::env(TRUNK_REROUTE_TCL)

set block [ord::get_db_block]
set start_nets [lmap net [$block getNets] {$net getName}]
set start_cells [llength [$block getInsts]]
report_clock_skew
report_worst_slack -max
report_worst_slack -min
set before [endpoint_slacks]

# REROUTE
spare_open
set nets [unroute_trunks $::env(TRUNK_START_LOG)]
spare_route $nets [held_nets $start_nets [trunk_neighbours $nets]]
if {[llength [$block getInsts]] != $start_cells} {
  error "TRUNKS: the cell count changed"
}

# AFTER
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_losses TRUNKS $before [endpoint_slacks] $::env(RESULTS_DIR)/5_trunk_losses.txt

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
