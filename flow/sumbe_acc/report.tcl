# STAGE REPORT
# Times a saved stage at one corner with the committed constraints, as
# sign-off reads them, and gives the figures of the run records: spine
# density (the front end's half against the rest), the capture registers'
# lead on the slices, and global-route congestion.
foreach file $::env(LIB_FILES) {
  read_liberty $file
}
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb

# PARASITICS
# The timer sees an extraction only once it is written and read back as SPEF.
# Routed stages read it ahead of the constraints, as sign-off does, so that
# the port budgets count from a register picked on the routed clock tree.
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
  set_wire_rc -clock -layer M6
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
  report_clock_latency -include_internal_latency -digits 1
  report_checks -path_delay min -group_path_count 10 -format end -digits 1
}

puts "\nWorst paths: slack, start, end"
foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  puts [format "%8.1f  %s -> %s" [expr {[$path_end slack] * 1e12}] \
    [get_full_name [[[$path_end path] start_path] pin]] [get_full_name [$path_end pin]]]
}
report_checks -path_delay max -group_path_count 2 -fields {fanout cap slew} -digits 1

# CELLS
# Taps, fill and decaps are left out of the counts.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts {}
set areas {}
set thresholds {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAP|FILL|DECAP)} $name]} {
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
dict for {module count} $counts {
  puts [format "%-20s %7d %10.1f" $module $count [dict get $areas $module]]
}
puts [format "%-20s %7d %10.1f" total [tcl::mathop::+ {*}[dict values $counts]] \
  [tcl::mathop::+ {*}[dict values $areas]]]
set logic_cells [tcl::mathop::+ {*}[dict values $thresholds]]
puts "\nThresholds"
dict for {vt count} $thresholds {
  puts [format "%-4s %7d %5.1f%%" $vt $count [expr {100.0 * $count / $logic_cells}]]
}

# SPINE DENSITY
# Cell area over row area in the west and east halves of the spine, taps
# included in neither.
set spine_y0 -1
set spine_y1 -1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "acc_slice"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    if {$spine_y1 < 0 || [$box yMin] < $spine_y1} {
      set spine_y1 [$box yMin]
    }
  } elseif {[$box yMax] > $spine_y0} {
    set spine_y0 [$box yMax]
  }
}
set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
puts ""
foreach {half x0 x1} [list west [$core xMin] $middle_x east $middle_x [$core xMax]] {
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAP|FILL|DECAP)} [$master getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x >= $x0 && $x < $x1 && $y >= $spine_y0 && $y < $spine_y1} {
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set low [expr {max([$box xMin], $x0)}]
    set high [expr {min([$box xMax], $x1)}]
    if {$high > $low && [$box yMin] >= $spine_y0 && [$box yMax] <= $spine_y1} {
      set row_area [expr {$row_area + double($high - $low) * [$box dy]}]
    }
  }
  puts [format "spine %s half: %.0f um2 of cells in %.0f um2 of rows, density %.1f%%" $half \
    [expr {$cell_area / $dbu / $dbu}] [expr {$row_area / $dbu / $dbu}] [expr {100.0 * $cell_area / $row_area}]]
}

# CLOCK LEAD AT THE SLICES
if {$clock_tree_built} {
  source [file dirname [info script]]/clock_lead.tcl
  set views [lsearch -all -inline $::env(LIB_FILES) *acc_slice*]
  set insertion [slice_insertion $views]
  puts [format "\nslice insertion delay %.1f ps" $insertion]
  foreach slice [slice_instances] {
    set pins [capture_clock_pins $slice]
    if {[llength $pins] > 0} {
      lassign [slice_lead $slice $pins $insertion] lead_min lead_max flops
      puts [format "%s: clock pin %.1f ps, flops %.1f ps, %d capture registers lead by %.1f to %.1f ps" \
        $slice [clock_arrival [get_pins $slice/clk]] $flops [llength $pins] $lead_min $lead_max]
    }
  }
}

# CONGESTION
if {[info exists ::env(ROUTE_CHECK)] && $::env(ROUTE_CHECK)} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(ROUTING_LAYER_ADJUSTMENT)
  global_route -allow_congestion -congestion_report_file $::env(REPORT_DIR)/$::env(STAGE)_congestion.rpt
}
