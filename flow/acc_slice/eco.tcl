# START
# Release 1.0's final slice, read as the flow reads a saved step, with its
# routed wires extracted so that the clock arrivals are those of sign-off.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_ODB)
read_sdc $::env(ECO_START_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
source $::env(EXTRACT_TCL)
extract_for_timing

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# GATES
# eco_gates: gate, master, register file, its clock pin, the pin whose net
# is the gate's enable
source $::env(ECO_GATES)

proc arrival {pin_name} {
  set time [get_property [get_pins $pin_name] arrival_max_rise]
  if {![string is double -strict $time]} {
    error "ECO: no arrival at $pin_name"
  }
  return $time
}

proc location {inst} {
  upvar dbu dbu
  lassign [$inst getLocation] x y
  list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

# START CELLS
# Every cell of the routed slice keeps its place. Fill makes room for the
# gates and is laid again at the end.
set start_cells {}
foreach inst [$block getInsts] {
  if {![string match "FILLER_*" [$inst getName]]} {
    lappend start_cells [$inst getName]
  }
}
puts "ECO: [llength $start_cells] start cells"

# TEST MODE
# The enable that holds the gates open is taken from the slice's own clock
# gates, on the copy that is nearest.
set test_nets {}
foreach inst [$block getInsts] {
  if {[regexp {^ICG} [[$inst getMaster] getName]]} {
    set net [[$inst findITerm SE] getNet]
    if {$net != "NULL" && [lsearch -exact $test_nets $net] < 0} {
      lappend test_nets $net
    }
  }
}
if {[llength $test_nets] == 0} {
  error "ECO: no clock gate with a test enable in the start"
}

proc nearest_net {nets x y} {
  upvar dbu dbu
  set best ""
  set best_distance 0
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      set term [lindex [$net getBTerms] 0]
      lassign [$term getFirstPinLocation] found driver_x driver_y
    } else {
      lassign [[$driver getInst] getLocation] driver_x driver_y
    }
    set distance [expr {abs($driver_x / double($dbu) - $x) + abs($driver_y / double($dbu) - $y)}]
    if {$best == "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

source $::env(ECO_LAYOUT_TCL)
eco_open

# GATE INSERTION
# Each gate goes ahead of the register file's own clock buffer, beside it,
# and stands in for the tree cell that fed that buffer. Where that cell fed
# this register file alone (the pad buffers of three banks), the gates take
# its input net, which already reaches them, and the cell goes. Where it
# also feeds flops, it stays, and a twin of it at its own site, on the same
# input net, drives the two gates. Either way the tap nets above keep their
# length, and the macro pins land near their release 1.0 arrivals, so the
# read path into the adders and the hold on the macro's inputs stay near
# what was signed off. The loads do move: a tree cell that keeps its flops
# loses the register file's buffers, and a pad's input net takes two gate
# clock pins in place of the pad's, so flops under those cells shift by a
# few picoseconds (the worst hold at FF fell from +9.4 to +4.2 ps).
#
# The enable is the bank's combinational read or write enable, which settles
# late in the cycle, and the gate checks it about one stage of the tree
# ahead of the macro pin. The netlist's RVT gate needs 63 ps of setup at SS,
# so its SLVT twin is laid: 36 ps of setup and 9 ps less delay.
set twin_master [$db findMaster BUFx6f_ASAP7_75t_L]
set old_taps {}
foreach gate $eco_gates {
  lassign $gate name master_name macro_name clock_pin enable_pin
  set name [string map {[ \\[ ] \\]} $name]
  set macro [$block findInst $macro_name]
  regsub {_R$} $master_name {_SL} master_name
  set master [$db findMaster $master_name]
  if {$macro == "NULL" || $master == "NULL" || [$block findInst $name] != "NULL"} {
    error "ECO: $name needs $macro_name and $master_name, and must be new"
  }
  set clock_net [[$macro findITerm $clock_pin] getNet]
  set buffer [[$clock_net getFirstOutput] getInst]
  set buffer_input [$buffer findITerm A]
  set old_tap [$buffer_input getNet]
  set tree_cell [[$old_tap getFirstOutput] getInst]
  if {![regexp {^BUF} [[$buffer getMaster] getName]] || ![regexp {^BUF} [[$tree_cell getMaster] getName]]} {
    error "ECO: $macro_name/$clock_pin is not fed by two buffers of the tree"
  }
  lappend old_taps $old_tap
  set pin_arrival [arrival $macro_name/$clock_pin]

  set macro_key [$macro getName]
  set own_tap 1
  foreach load [$old_tap getITerms] {
    if {[$load isInputSignal] && [string first "${macro_key}_clock_buffer_" [[$load getInst] getName]] != 0} {
      set own_tap 0
    }
  }
  if {$own_tap} {
    set twin_net($macro_key) [[$tree_cell findITerm A] getNet]
  } elseif {![info exists twin_net($macro_key)]} {
    set twin [odb::dbInst_create $block $twin_master "${macro_key}_gate_clock_buffer"]
    set twin_net($macro_key) [odb::dbNet_create $block "${macro_key}_gate_clock"]
    $twin_net($macro_key) setSigType CLOCK
    [$twin findITerm A] connect [[$tree_cell findITerm A] getNet]
    [$twin findITerm Y] connect $twin_net($macro_key)
    $twin setLocation {*}[$tree_cell getLocation]
    $twin setPlacementStatus PLACED
  }

  set inst [odb::dbInst_create $block $master $name]
  set gated_net [odb::dbNet_create $block "${name}_gclk"]
  $gated_net setSigType CLOCK
  [$inst findITerm GCLK] connect $gated_net
  $buffer_input disconnect
  $buffer_input connect $gated_net
  [$inst findITerm CLK] connect $twin_net($macro_key)
  [$inst findITerm ENA] connect [[$macro findITerm $enable_pin] getNet]
  lassign [location $buffer] x y
  [$inst findITerm SE] connect [nearest_net $test_nets $x $y]
  $inst setLocation {*}[$buffer getLocation]
  $inst setPlacementStatus PLACED
  puts [format "ECO: %s ahead of %s, clocked beside %s; %s/%s was at %.1f ps" \
    $name [$buffer getName] [$tree_cell getName] $macro_name $clock_pin $pin_arrival]
}

# DEAD TREE CELLS
# A tree buffer whose only loads were the register files' clock buffers now
# drives nothing, and goes.
set removed {}
set removing 1
while {$removing} {
  set removing 0
  foreach net $old_taps {
    if {[catch {$net getName}] || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    if {$input != "NULL"} {
      lappend old_taps $input
    }
    set removing 1
  }
  set old_taps [lmap net $old_taps {expr {[catch {$net getName}] ? [continue] : $net}}]
}
puts "ECO: [llength $eco_gates] gates added, [llength $removed] tree cells removed"
set removed_file [open $::env(RESULTS_DIR)/5_eco_removed.txt w]
puts $removed_file [join [lsort $removed] "\n"]
close $removed_file

# CLOCK TRUNKS
# The trunk nets are found again, since the gates change which nets lie
# above the leaf buffers.
source $::env(TRUNK_LAYERS_TCL)

# TIES
# The register files' write masks hang on tie cells, which repair would
# otherwise split when it passes them. They are no part of the change.
set tie_nets {}
foreach inst [$block getInsts] {
  if {[regexp {^TIE} [[$inst getMaster] getName]]} {
    lappend tie_nets [[[$inst getFirstOutput] getNet] getName]
  }
}
set_dont_touch [get_nets $tie_nets]
puts "ECO: [llength $tie_nets] tie nets kept as they are"

# PLACEMENT AND ROUTING
# Start cells are locked while the gates are legalized and repaired.
set kept {}
foreach name $start_cells {
  set inst [$block findInst $name]
  if {$inst != "NULL" && [$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
eco_place_and_route
foreach inst $kept {
  $inst setPlacementStatus PLACED
}

# MACRO CLOCK ARRIVALS
foreach gate $eco_gates {
  lassign $gate name master_name macro_name clock_pin
  puts [format "ECO: %s/%s at %.1f ps" $macro_name $clock_pin [arrival $macro_name/$clock_pin]]
}

# FILL
filler_placement $::env(FILL_CELLS)
check_placement -verbose
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
