# VIEWS FOR THE TOP
# One corner a session: with several corners loaded, every timing view takes
# the slow clock-to-output. The constraints are read without the clock port's
# driving cell, which the timing model would add to every arc.
set corner $::env(VIEW_CORNER)
foreach file $::env(VIEW_LIBS) {
  read_liberty $file
}
read_db $::env(RESULTS_DIR)/6_final.odb

set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_ROLE) $corner
set ::env(SDC_VIEWS) 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

source $::env(EXTRACT_TCL)
extract_for_timing
report_wns
report_worst_slack -max
report_worst_slack -min
if {$corner == "slow"} {
  write_sdc -no_timestamp $::env(VIEW_DIR)/$::env(DESIGN_NAME).sdc
}

# The model leaves the grade's derates to the top, which applies them to the
# slice's arcs as to any cell; the clock's source latency is the top's too.
unset_timing_derate
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib

if {$corner == "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(VIEW_DIR)/$::env(DESIGN_NAME).v
  write_spef $::env(VIEW_DIR)/$::env(DESIGN_NAME).spef
}
