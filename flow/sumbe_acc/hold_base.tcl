# RELEASE 1.5: HOLD_BASE FROM SPARE CELLS
# Applies the edits that scripts/hold_base_plan.py found on release 1.4's
# routed top: spare gates and one spare flop are joined to the logic, and
# only the nets that were cut or made are routed, every other net held.
# No cell is added, removed, resized or moved, and the fill stays.

# START
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_ODB)
read_sdc $::env(ECO_START_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
source $::env(EXTRACT_TCL)
extract_for_timing

set block [ord::get_db_block]
source $::env(HOLD_BASE_PLAN)
source $::env(SPARE_LAYOUT_TCL)

set start_nets {}
foreach net [$block getNets] {
  lappend start_nets [$net getName]
}
set start_cells [llength [$block getInsts]]
set flop [lindex [lsearch -inline -index 0 $hold_base_spares flop] 1]
lassign $hold_base_link previous following link_net

# ENDPOINTS
# The tile base registers, the new flop's data and scan inputs and the scan
# input of the flop after it on the chain, at both corners.
proc endpoint_pins {} {
  global flop following
  set pins [get_pins -quiet u_config.tile_base_q*/D]
  if {[llength $pins] != 32} {
    error "HOLD_BASE: [llength $pins] tile base registers"
  }
  return [concat $pins [get_pins $flop/D] [get_pins $flop/SI] [get_pins $following/SI]]
}

proc report_endpoints {title} {
  global following
  set worst_setup 1e9
  set worst_hold 1e9
  foreach pin [endpoint_pins] {
    set name [get_full_name $pin]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {[string is double -strict $setup]} {
      set worst_setup [expr {min($worst_setup, $setup)}]
    }
    if {[string is double -strict $hold]} {
      set worst_hold [expr {min($worst_hold, $hold)}]
    }
    if {![string match u_config.tile_base_q* $name] || $name eq "$following/SI"} {
      puts "HOLD_BASE: $title $name setup $setup hold $hold"
    }
  }
  puts [format "HOLD_BASE: %s worst at the change's endpoints: setup %.2f ps, hold %.2f ps" $title $worst_setup $worst_hold]
}

# Every other register input and output port, setup and hold slack by pin.
proc other_slacks {} {
  set change {}
  foreach pin [endpoint_pins] {
    dict set change [get_full_name $pin] 1
  }
  set slacks {}
  foreach pin [concat [all_registers -data_pins] [get_pins -quiet -hierarchical */SI] [all_outputs]] {
    set name [get_full_name $pin]
    if {[dict exists $change $name] || [dict exists $slacks $name]} {
      continue
    }
    dict set slacks $name [list [get_property $pin slack_max] [get_property $pin slack_min]]
  }
  return $slacks
}

report_endpoints before
set slacks_before [other_slacks]
spare_open

# EDITS
# Each edit puts one pin on a net, which is made if it is new. A pin that
# was on another net is cut from it first.
set edits_file [open $::env(RESULTS_DIR)/5_spare_edits.tsv w]
puts $edits_file "# kind\tpin or instance\tnet or master\tgroup"
foreach spare $hold_base_spares {
  lassign $spare role name master group
  set inst [$block findInst $name]
  if {$inst == "NULL" || [[$inst getMaster] getName] ne $master} {
    error "HOLD_BASE: no spare $name of $master"
  }
  puts $edits_file "used\t$name\t$master\t$group"
  $inst setDoNotTouch 0
}

# The spares and their tie nets were kept out of repair by dont_touch, which
# also refuses edits: it comes off the used cells and goes back on the ties.
set touched {}
set held_ties {}
set made 0
foreach edit $hold_base_edits {
  lassign $edit name pin net_name
  set inst [$block findInst $name]
  if {$inst == "NULL"} {
    error "HOLD_BASE: no instance $name"
  }
  set term [$inst findITerm $pin]
  if {$term == "NULL"} {
    error "HOLD_BASE: $name has no pin $pin"
  }
  set old [$term getNet]
  if {$old != "NULL"} {
    if {[$old getName] eq $net_name} {
      continue
    }
    if {[$old isDoNotTouch]} {
      $old setDoNotTouch 0
      dict set held_ties [$old getName] 1
    }
    $term disconnect
    dict set touched [$old getName] 1
    puts $edits_file "cut\t$name/$pin\t[$old getName]"
  }
  set net [$block findNet $net_name]
  if {$net == "NULL"} {
    if {![string match hold_base_* $net_name]} {
      error "HOLD_BASE: no net $net_name"
    }
    set net [odb::dbNet_create $block $net_name]
    incr made
  }
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    dict set held_ties $net_name 1
  }
  $term connect $net
  dict set touched $net_name 1
  puts $edits_file "connect\t$name/$pin\t$net_name"
}

foreach name [dict keys $held_ties] {
  [$block findNet $name] setDoNotTouch 1
}

# TIES
# Any input of a used spare that no edit took stays on its group's tie net.
foreach spare $hold_base_spares {
  lassign $spare role name master group
  foreach term [[$block findInst $name] getITerms] {
    if {[$term isInputSignal] && [$term getNet] != "NULL" && [string match spare_*_low [[$term getNet] getName]]} {
      puts $edits_file "tied\t$name/[[$term getMTerm] getName]\t[[$term getNet] getName]"
    } elseif {[$term isInputSignal] && [$term getNet] != "NULL" && [string match spare_*_high [[$term getNet] getName]]} {
      puts $edits_file "tied\t$name/[[$term getMTerm] getName]\t[[$term getNet] getName]"
    } elseif {[$term isInputSignal] && [$term getNet] == "NULL"} {
      error "HOLD_BASE: $name/[[$term getMTerm] getName] is left open"
    }
  }
}
close $edits_file
puts "HOLD_BASE: [llength $hold_base_spares] spares used, [llength $hold_base_edits] pins edited, $made nets made, [dict size $touched] nets to route"

foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set loads 0
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      incr loads
    }
  }
  set loads [expr {$loads + [llength [$net getBTerms]]}]
  if {$loads > 20} {
    error "HOLD_BASE: $name has $loads loads, over the fanout limit of 20"
  }
  if {$loads == 0} {
    puts "HOLD_BASE: $name is left with no load"
  }
}
if {[llength [$block getInsts]] != $start_cells} {
  error "HOLD_BASE: the cell count changed"
}

# BEFORE ROUTING
# The timer estimates the wires of the edited nets and keeps the start's
# extraction for the rest.
report_endpoints edited

# ROUTING
set routed [lmap name [dict keys $touched] {$block findNet $name}]
spare_route $routed $start_nets
report_endpoints routed
foreach net [$block getNets] {
  if {![string match hold_base_* [$net getName]]} {
    continue
  }
  set worst 0.0
  foreach term [$net getITerms] {
    set slew [get_property [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]] slew_max]
    if {[string is double -strict $slew]} {
      set worst [expr {max($worst, $slew)}]
    }
  }
  puts [format "HOLD_BASE: net %s, %d pins, worst transition %.1f ps" [$net getName] [llength [$net getITerms]] $worst]
}
report_worst_slack -max
report_worst_slack -min

# OTHER ENDPOINTS
# Every other endpoint's slack before and after, with each loss over 1 ps
# written to a file.
set slacks_after [other_slacks]
set losses [open $::env(RESULTS_DIR)/5_hold_base_losses.txt w]
puts $losses "# endpoint, check, slack before and after (ps)"
set moved 0
foreach kind {setup hold} index {0 1} {
  set worst 0.0
  set worst_pin -
  set least_before 1e9
  set least_after 1e9
  dict for {name pair} $slacks_before {
    set before [lindex $pair $index]
    set after [lindex [dict get $slacks_after $name] $index]
    if {![string is double -strict $before] || ![string is double -strict $after]
        || abs($before) > 1e6 || abs($after) > 1e6} {
      continue
    }
    set least_before [expr {min($least_before, $before)}]
    set least_after [expr {min($least_after, $after)}]
    set loss [expr {$before - $after}]
    if {$loss > 1.0} {
      incr moved
      puts $losses [format "%s %s %.2f %.2f" $name $kind $before $after]
    }
    if {$loss > $worst} {
      set worst $loss
      set worst_pin $name
    }
  }
  puts [format "HOLD_BASE: other endpoints, worst %s slack %.2f ps before, %.2f ps after" $kind $least_before $least_after]
  puts [format "HOLD_BASE: other endpoints, largest %s loss %.2f ps at %s" $kind $worst $worst_pin]
}
close $losses
puts "HOLD_BASE: other endpoints that lost more than 1 ps: $moved of [dict size $slacks_before]"

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
