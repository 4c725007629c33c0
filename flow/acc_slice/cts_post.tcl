# MACRO CLOCK PINS ON THE REGISTER TREE
# Each register file gets buffers of its own at its clock pins, fed from the
# tap of the register tree whose arrival brings the macro clock about 25 ps
# ahead of the mean at the flops. That eases hold into the macros' inputs
# and gives the read path into S1 the same 25 ps. A tap is chosen from its
# arrival plus the delay that the buffer and its wire were measured to add,
# and chosen again until the macro clock lands within 10 ps of its aim. A
# tap whose slew the buffers would spoil is passed over. The macro clock
# pins are the earliest sinks of the whole block, and the planned lead of
# 50 ps left the skew through the hierarchy at 100.1 ps against its 100 ps
# limit.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lead 25.0
set tolerance 10.0
set buffer_master [$db findMaster BUFx6f_ASAP7_75t_L]
set pad_master [$db findMaster BUFx2_ASAP7_75t_L]
set slew_limit 45.0                  ;# at the buffers, below the 60 ps clock limit

estimate_parasitics -placement

proc arrival {pin} {
  set time [get_property $pin arrival_max_rise]
  expr {[string is double -strict $time] ? $time : -1.0}
}

proc connect_inputs {inputs net} {
  foreach input $inputs {
    if {[$input getNet] != "NULL"} {
      $input disconnect
    }
    $input connect $net
  }
}

proc location {db_pin} {
  upvar dbu dbu
  lassign [$db_pin getAvgXY] found x y
  list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

set flop_arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[arrival $pin] > 0.0} {
    lappend flop_arrivals [arrival $pin]
  }
}
set mean [expr {[tcl::mathop::+ {*}$flop_arrivals] / [llength $flop_arrivals]}]
set aim [expr {$mean - $lead}]

# Taps are the outputs of the tree's own buffers; clock gates are left out.
set taps {}
foreach pin [get_pins -hierarchical -filter "direction == output"] {
  if {![sta::is_clock $pin]} {
    continue
  }
  set cell [get_property [get_cells -of_objects $pin] liberty_cell]
  if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
    continue
  }
  set db_pin [sta::sta_to_db_pin $pin]
  lappend taps [list [$db_pin getNet] [arrival $pin] {*}[location $db_pin]]
}

set macros {}
foreach entry $::macro_clock_pins {
  lassign $entry pin db_pin
  dict lappend macros [[$db_pin getInst] getName] $entry
}

dict for {name entries} $macros {
  lassign [lindex $entries 0] first_pin first_db_pin
  lassign [location $first_db_pin] pin_x pin_y

  # One buffer for each clock pin, beside it, all fed from one tap.
  set inputs {}
  set index 0
  foreach entry $entries {
    lassign $entry pin db_pin
    set buffer [odb::dbInst_create $block $buffer_master "${name}_clock_buffer_$index"]
    set clock_net [odb::dbNet_create $block "${name}_clock_$index"]
    $clock_net setSigType CLOCK
    [$buffer findITerm Y] connect $clock_net
    $db_pin connect $clock_net
    lassign [location $db_pin] x y
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    lappend inputs [$buffer findITerm A]
    incr index
  }

  set added 40.0
  set rejected {}
  set kept {}
  set kept_miss 1e30
  for {set try 0} {$try < 8} {incr try} {
    set best {}
    set best_miss 1e30
    foreach tap $taps {
      lassign $tap net tap_arrival x y
      if {$net in $rejected} {
        continue
      }
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      set miss [expr {abs($tap_arrival + $added - $aim) + 0.1 * $distance}]
      if {$miss < $best_miss} {
        set best_miss $miss
        set best $tap
      }
    }
    lassign $best net tap_arrival
    connect_inputs $inputs $net
    estimate_parasitics -placement
    lappend rejected $net
    set slew [tcl::mathfunc::max {*}[lmap input $inputs {get_property [sta::db_to_sta_pin $input] slew_max}]]
    if {$slew > $slew_limit} {
      continue
    }
    set macro_arrival [arrival $first_pin]
    set added [expr {$macro_arrival - $tap_arrival}]
    if {abs($macro_arrival - $aim) < $kept_miss} {
      set kept_miss [expr {abs($macro_arrival - $aim)}]
      set kept $net
    }
    if {$kept_miss <= $tolerance} {
      break
    }
  }
  if {$kept eq {}} {
    set kept $net
  }
  connect_inputs $inputs $kept
  estimate_parasitics -placement
  set macro_arrival [arrival $first_pin]

  # A macro clock that still comes too early gets one more buffer ahead of
  # its pin buffers, where the taps near it all run early.
  if {$macro_arrival < $aim - $tolerance} {
    set pad [odb::dbInst_create $block $pad_master "${name}_clock_pad"]
    set pad_net [odb::dbNet_create $block "${name}_clock_padded"]
    $pad_net setSigType CLOCK
    [$pad findITerm A] connect $kept
    [$pad findITerm Y] connect $pad_net
    $pad setLocation [expr {round($pin_x * $dbu)}] [expr {round($pin_y * $dbu)}]
    $pad setPlacementStatus PLACED
    connect_inputs $inputs $pad_net
    estimate_parasitics -placement
    set padded [arrival $first_pin]
    if {abs($padded - $aim) < abs($macro_arrival - $aim)} {
      set macro_arrival $padded
      set kept $pad_net
    } else {
      connect_inputs $inputs $kept
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $pad_net
      estimate_parasitics -placement
    }
  }
  utl::info FLW 951 [format "%s: clock at %.0f ps from %s, flops at %.0f ps" \
    $name $macro_arrival [$kept getName] $mean]
}
detailed_placement

# CLOCK TRUNKS
# The trunks keep to M5 and M6 from here on.
source $::env(TRUNK_LAYERS_TCL)

# TIMING AFTER THE TREE
# The constraints are read again with the tree built, so that port budgets
# count from the mean arrival at the registers. 1_2_yosys.sdc is the
# committed file as the flow took it in.
set ::clock_tree_built 1
source $::env(RESULTS_DIR)/1_2_yosys.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# HOLD REPAIR
# The hold buffers (HB*) stay barred elsewhere, with the other *xp* cells.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing_helper
detailed_placement
check_placement -verbose
report_wns
report_tns
report_worst_slack -min
