# STAGE REPORT
# Times a saved stage at one corner with the committed constraints, as
# sign-off reads them, and counts what the run records need.
foreach file $::env(LIB_FILES) {
  read_liberty $file
}
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb

# PARASITICS
# Routed stages read their extraction ahead of the constraints, as sign-off
# reads its SPEF, so that the port budgets count from a register picked on
# the routed clock tree.
set routed [expr {[string index $::env(STAGE) 0] >= 5}]
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(REPORT_DIR)/$::env(STAGE).spef
  read_spef $::env(REPORT_DIR)/$::env(STAGE).spef
}

set clock_tree_built [expr {[string index $::env(STAGE) 0] >= 4}]
read_sdc $::env(SDC_FILE)
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {$clock_tree_built} {
  set_wire_rc -clock -layer M5
}
if {!$routed} {
  estimate_parasitics -placement
}

# TIMING
report_design_area
report_wns -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1
if {$clock_tree_built} {
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_clock_skew -digits 1
  report_checks -path_delay min -group_path_count 10 -format end -digits 1

  # Macro clock pins against the mean arrival at the flops.
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      puts [format "macro clock %-45s %6.1f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
    } else {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  puts [format "flop clock mean %6.1f, min %6.1f, max %6.1f" [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
report_checks -path_delay max -group_path_count 30 -format end -digits 1

proc logic_depth {path_end} {
  set depth 0
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin direction] == "output" && ![get_property [get_cells -of_objects $pin] is_sequential]} {
      incr depth
    }
  }
  return $depth
}

puts "\nWorst paths: slack, logic depth, start, end"
foreach path_end [find_timing_paths -path_delay max -group_path_count 15 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  puts [format "%8.1f %3d  %s -> %s" [expr {[$path_end slack] * 1e12}] [logic_depth $path_end] \
    [get_full_name [[[$path_end path] start_path] pin]] [get_full_name [$path_end pin]]]
}
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1

# LIMITS AND SUPPLIES
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# CELLS
# Physical cells (taps, fill, decaps) are left out of the counts.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts {}
set areas {}
set thresholds {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^(TAP|FILL|DECAP)} $name]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set module [lindex [split [string map {\\ ""} [$inst getName]] .] 0]
  if {![regexp {^(u_|g_)} $module]} {
    set module (top)
  }
  regsub {\[[0-9]+\]} $module {[*]} module
  dict incr counts $module
  dict set areas $module [expr {[dict exists $areas $module] ? [dict get $areas $module] + $area : $area}]
  if {[regexp {_ASAP7_75t_([A-Z]+)$} $name -> vt]} {
    dict incr thresholds $vt
  }
}
puts "\nCells and area by module"
set total_cells 0
dict for {module count} $counts {
  puts [format "%-20s %7d %10.1f" $module $count [dict get $areas $module]]
  incr total_cells $count
}
puts [format "%-20s %7d" total $total_cells]
set logic_cells [tcl::mathop::+ {*}[dict values $thresholds]]
puts "\nThresholds"
dict for {vt count} $thresholds {
  puts [format "%-4s %7d %5.1f%%" $vt $count [expr {100.0 * $count / $logic_cells}]]
}

# CONGESTION
if {[info exists ::env(ROUTE_CHECK)] && $::env(ROUTE_CHECK)} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
  global_route -allow_congestion -congestion_report_file $::env(REPORT_DIR)/$::env(STAGE)_congestion.rpt
}
