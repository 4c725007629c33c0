# RELEASE 1.6: RESET GATES AND CLOCK TRUNKS
# On release 1.5's routed top, a spare NAND2 joins the reset pin and the
# synchronizer's output at the gate of west_ready. The east outputs get a
# synchronizer of their own at the end of the pin's repeater chain, and an
# OR2 there joins the inverted pin and its output at the root of their gate
# tree. The trunks that the trunk check fails are routed again on M6 and
# M7. Only the cut, new and failing nets are routed, with the nets near the
# trunks free to move out of their way and every other net held. The five
# east cells are the only cells added, and no start cell moves.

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

# Worst arrival from rst_n at west_ready and at the east outputs, at SS in
# func, with the bounds of the constraints.
proc report_reset {title} {
  foreach {to name} {west_ready west_ready east_* east} {
    set path [find_timing_paths -from [get_ports rst_n] -to [get_ports $to] -path_delay max -sort_by_slack]
    set arrival [get_property $path arrival]
    set slack [get_property $path slack]
    puts [format "RESET: %s rst_n to %s arrival %.1f ps, slack %.1f ps, at %s" $title $name $arrival $slack \
      [get_full_name [get_property $path endpoint]]]
  }
  set path [find_timing_paths -from [get_cells {u_reset_sync.second_q* u_east_reset_sync.second_q*}] -to [get_ports {west_ready east_*}] \
    -path_delay max -sort_by_slack]
  if {[llength $path] == 0} {
    puts "RESET: $title synchronizers to the ports: no path"
  } else {
    puts [format "RESET: %s synchronizers to the ports slack %.1f ps, at %s" $title [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
}

report_reset before
report_clock_skew
report_worst_slack -max
report_worst_slack -min
set before [endpoint_slacks]
spare_open

# RESET NETS
# The pin's buffer, and the synchronizer's output from the inverter on the
# second flop's QN.
proc load_terms {net} {
  set terms {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      lappend terms $term
    }
  }
  return $terms
}

proc output_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getNet]
    }
  }
  return NULL
}

proc is_repeater {inst} {
  regexp {^(BUF|INV)} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
  regexp {^INV} [[$inst getMaster] getName]
}

set pin_loads [load_terms [[$block findBTerm rst_n] getNet]]
set pin_buffer [[lindex $pin_loads 0] getInst]
if {[llength $pin_loads] != 1 || ![regexp {^BUF} [[$pin_buffer getMaster] getName]]} {
  error "RESET: rst_n does not end on one buffer"
}
set pin_net [output_net $pin_buffer]

set sync_flops {}
foreach inst [$block getInsts] {
  if {[string match u_reset_sync.* [$inst getName]] && [regexp {^DFF} [[$inst getMaster] getName]]} {
    lappend sync_flops $inst
  }
}
set second ""
foreach inst $sync_flops {
  if {[string match *second_q* [$inst getName]]} {
    set second $inst
  }
}
if {[llength $sync_flops] != 2 || $second eq ""} {
  error "RESET: [llength $sync_flops] synchronizer flops"
}
set sync_inverters {}
foreach term [load_terms [[$second findITerm QN] getNet]] {
  if {[is_inverter [$term getInst]]} {
    lappend sync_inverters [$term getInst]
  }
}
if {[llength $sync_inverters] != 1} {
  error "RESET: [llength $sync_inverters] inverters on the synchronizer's QN"
}
set sync_net [output_net [lindex $sync_inverters 0]]

# RESET TREE
# The loads behind the pin's buffer whose cone holds no synchronizer flop
# gate a port: west_ready or the east outputs.
proc reaches_sync {net} {
  global sync_flops
  foreach term [load_terms $net] {
    set inst [$term getInst]
    if {$inst in $sync_flops} {
      return 1
    }
    if {[is_repeater $inst] && [reaches_sync [output_net $inst]]} {
      return 1
    }
  }
  return 0
}

# Ports in the combinational cone of a net, up to registers and slices
proc cone_ports {net} {
  set ports {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net == "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach port [$net getBTerms] {
      dict set ports [$port getName] 1
    }
    foreach term [load_terms $net] {
      set inst [$term getInst]
      if {[$inst isBlock] || [regexp {^(DFF|SDF|ICG)} [[$inst getMaster] getName]]} {
        continue
      }
      lappend queue [output_net $inst]
    }
  }
  return [dict keys $ports]
}

set west_cuts {}
set east_cuts {}
set queue [list $pin_net 0]
while {[llength $queue]} {
  set queue [lassign $queue net inverted]
  foreach term [load_terms $net] {
    set inst [$term getInst]
    if {$inst in $sync_flops} {
      continue
    }
    if {[is_repeater $inst] && [reaches_sync [output_net $inst]]} {
      lappend queue [output_net $inst] [expr {$inverted ^ [is_inverter $inst]}]
      continue
    }
    set ports [cone_ports [output_net $inst]]
    set name [$inst getName]/[[$term getMTerm] getName]
    if {$ports eq "west_ready"} {
      if {!$inverted} {
        error "RESET: $name takes the pin uninverted"
      }
      lappend west_cuts $term
    } elseif {[llength $ports] > 0 && [llength [lsearch -all -inline -not -glob $ports east_*]] == 0} {
      lappend east_cuts [list $term $inverted]
    } else {
      error "RESET: $name reaches the ports [lrange $ports 0 4]"
    }
  }
}
if {[llength $west_cuts] != 1 || [llength $east_cuts] != 1} {
  error "RESET: [llength $west_cuts] loads at west_ready and [llength $east_cuts] at the east outputs"
}
puts "RESET: pin net [$pin_net getName], synchronizer net [$sync_net getName]"

# The east load heads a chain of repeaters across the die. Its root is the
# first net that fans out, driven by the chain's last repeater.
lassign [lindex $east_cuts 0] term inverted
set inst [$term getInst]
while {1} {
  set inverted [expr {$inverted ^ [is_inverter $inst]}]
  set root [output_net $inst]
  set loads [load_terms $root]
  if {[llength $loads] != 1 || ![is_repeater [[lindex $loads 0] getInst]]} {
    break
  }
  set inst [[lindex $loads 0] getInst]
}
set last $inst
set chain_net [[$last findITerm A] getNet]
if {!$inverted || ![is_inverter $last]} {
  error "RESET: the east tree's root [$root getName] does not carry the inverted pin from an inverter"
}
puts "RESET: east tree root [$root getName] from [$last getName], pin on [$chain_net getName],\
  [llength [load_terms $root]] loads"

# EDITS
set gate [$block findInst $::env(RESET_GATE_SPARE)]
if {$gate == "NULL" || ![regexp {^NAND2} [[$gate getMaster] getName]] || [output_net $gate] != "NULL"} {
  error "RESET: no unused spare NAND2 $::env(RESET_GATE_SPARE)"
}
$gate setDoNotTouch 0
set touched {}
set edits_file [open $::env(RESULTS_DIR)/5_spare_edits.tsv w]
set used [open $::env(RESET_GATE_USED)]
puts -nonewline $edits_file [read $used]
close $used
puts $edits_file "used\t[$gate getName]\t[[$gate getMaster] getName]\t$::env(RESET_GATE_GROUP)"

proc move_term {term net} {
  global touched edits_file
  set old [$term getNet]
  set name [[$term getInst] getName]/[[$term getMTerm] getName]
  if {$old != "NULL"} {
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $term disconnect
    $old setDoNotTouch $held
    dict set touched [$old getName] 1
    puts $edits_file "cut\t$name\t[$old getName]"
  }
  $term connect $net
  dict set touched [$net getName] 1
  puts $edits_file "connect\t$name\t[$net getName]"
}

proc new_net {name} {
  global block
  if {[$block findNet $name] != "NULL"} {
    error "RESET: the net $name exists"
  }
  odb::dbNet_create $block $name
}

# West: the spare NAND2 takes the place of the inverted pin at west_ready
set west_net [new_net port_reset_west]
move_term [$gate findITerm A] $pin_net
move_term [$gate findITerm B] $sync_net
move_term [$gate findITerm Y] $west_net
move_term [lindex $west_cuts 0] $west_net

# East: a synchronizer as synthesis builds one, clocked from the nearest leaf
# with room, and an OR2 of the inverted pin and its QN at the tree's root.
lassign [$last getLocation] east_x east_y
proc new_cell {name master} {
  global block east_x east_y
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$cell == "NULL"} {
    error "RESET: $name of $master was not made"
  }
  $cell setLocation $east_x $east_y
  $cell setPlacementStatus PLACED
  lappend ::new_cells $cell
  puts "RESET: added $name of $master"
  return $cell
}

set leaf ""
set leaf_distance 1e12
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads [load_terms $net]
  if {[llength $loads] == 0 || [llength $loads] > 18} {
    continue
  }
  set near 1e12
  foreach term $loads {
    if {![regexp {^(DFF|SDF)} [[[$term getInst] getMaster] getName]]} {
      set near 1e12
      break
    }
    lassign [[$term getInst] getLocation] x y
    set near [expr {min($near, abs($x - $east_x) + abs($y - $east_y))}]
  }
  if {$near < $leaf_distance} {
    set leaf $net
    set leaf_distance $near
  }
}
puts [format "RESET: east synchronizer on leaf %s, %.1f um away, %d loads before" [$leaf getName] \
  [expr {double($leaf_distance) / [$block getDbUnitsPerMicron]}] [llength [load_terms $leaf]]]

set new_cells {}
set tie [new_cell u_east_reset_sync.tie_high TIEHIx1_ASAP7_75t_R]
set first [new_cell {u_east_reset_sync.first_q$_DFF_PN0_} DFFASRHQNx1_ASAP7_75t_R]
set between [new_cell u_east_reset_sync._05_ INVx1_ASAP7_75t_R]
set second [new_cell {u_east_reset_sync.second_q$_DFF_PN0_} DFFASRHQNx1_ASAP7_75t_R]
set or_gate [new_cell u_east_reset_gate OR2x4_ASAP7_75t_R]
set high [new_net u_east_reset_sync.high]
set first_out [new_net u_east_reset_sync._01_]
set second_in [new_net u_east_reset_sync._02_]
set sync_inverse [new_net east_rst_sync_inverse]
set east_pin [new_net east_reset_pin]
move_term [$tie findITerm H] $high
foreach flop [list $first $second] {
  move_term [$flop findITerm CLK] $leaf
  move_term [$flop findITerm SETN] $high
  move_term [$flop findITerm RESETN] $chain_net
}
move_term [$first findITerm D] $high
move_term [$first findITerm QN] $first_out
move_term [$between findITerm A] $first_out
move_term [$between findITerm Y] $second_in
move_term [$second findITerm D] $second_in
move_term [$second findITerm QN] $sync_inverse
move_term [$last findITerm Y] $east_pin
move_term [$or_gate findITerm A] $east_pin
move_term [$or_gate findITerm B] $sync_inverse
move_term [$or_gate findITerm Y] $root
close $edits_file
if {[llength [$block getInsts]] != $start_cells + 5} {
  error "RESET: [expr {[llength [$block getInsts]] - $start_cells}] cells added, not 5"
}

# PLACEMENT
# The fill within a few microns of the chain's last repeater gives way, and
# the new cells are legalized there with every start cell locked. The stage
# fills the gaps again after the route.
set window [expr {5 * [$block getDbUnitsPerMicron]}]
set removed 0
foreach inst [$block getInsts] {
  if {![string match FILLER_* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {abs($x - $east_x) < $window && abs($y - $east_y) < $window} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_cells} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "RESET: $removed fill cells removed"
foreach name {u_east_reset_sync.tie_high {u_east_reset_sync.first_q$_DFF_PN0_} u_east_reset_sync._05_
    {u_east_reset_sync.second_q$_DFF_PN0_} u_east_reset_gate} {
  set cell [$block findInst $name]
  lassign [$cell getLocation] x y
  puts [format "RESET: %s %s at %.3f %.3f" $name [$cell getPlacementStatus] [expr {double($x) / 1000}] [expr {double($y) / 1000}]]
}

# CROSSED NETS
# Wires of held nets on M1 and M2 that run over a new cell would short to
# its own metal, so those nets lose their wires and are routed again too.
set crossed {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire == "NULL" || [dict exists $touched [$net getName]]} {
    continue
  }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  set hit 0
  while {!$hit && [$iterator next $shape]} {
    if {[$shape isVia]} {
      set layer [[$shape getTechVia] getBottomLayer]
    } else {
      set layer [$shape getTechLayer]
    }
    if {[$layer getRoutingLevel] > 2} {
      continue
    }
    foreach cell $new_cells {
      set box [$cell getBBox]
      if {[$shape xMin] < [$box xMax] && [$shape xMax] > [$box xMin] && [$shape yMin] < [$box yMax] && [$shape yMax] > [$box yMin]} {
        set hit 1
        break
      }
    }
  }
  if {$hit} {
    odb::dbWire_destroy $wire
    lappend crossed $net
  }
}
puts "RESET: [llength $crossed] nets cross the new cells on M1 and M2: [lmap net $crossed {$net getName}]"

# ROUTING
set trunks [unroute_trunks $::env(TRUNK_START_LOG)]
set nets [concat [lmap name [dict keys $touched] {$block findNet $name}] $crossed $trunks]
puts "RESET: [dict size $touched] reset nets, [llength $crossed] crossed nets and [expr {[llength $nets] - [dict size $touched] - [llength $crossed]}] trunks to route"
spare_route $nets [held_nets $start_nets [trunk_neighbours $trunks]]

# AFTER
report_reset after
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_losses RESET $before [endpoint_slacks] $::env(RESULTS_DIR)/5_reset_gate_losses.txt

# FILL
filler_placement $::env(FILL_CELLS)
check_placement -verbose

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
