# SPARE ROUTING
# The router's edit session for the spare groups: opened before the edits,
# it routes the nets that changed after them. Nothing is repaired, since no
# start cell may change. The router also moves wires of nets it was not
# asked to route, so every other net is held while it works: its wires are
# copied as special wires, which the router keeps as they are, and the copy
# is taken away again after the route.
proc spare_open {} {
  set result [follow_edits]
  puts "SPARE: session opened: $result"
}

# Copies a net's wires and vias into a special wire, takes the wire off
# the net while it is held, and marks the net special; returns the number
# of shapes copied.
proc spare_hold_net {net} {
  set wire [$net getWire]
  if {$wire == "NULL"} {
    return 0
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set count 0
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr count
  }
  odb::dbWire_detach $wire
  $net setSpecial
  set ::spare_held_wire([$net getName]) $wire
  return $count
}

# Gives the net its own wire back and drops the copy.
proc spare_release_net {net} {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  set wire $::spare_held_wire([$net getName])
  $wire attach $net
  unset ::spare_held_wire([$net getName])
}

# nets: the nets to route; start_nets: names of every net of the start.
# Every start net that is not to be routed and is not special already is
# held.
proc spare_route {nets start_nets} {
  set block [ord::get_db_block]
  set routed {}
  foreach net $nets {
    dict set routed [$net getName] 1
  }
  set held {}
  set shapes 0
  foreach name $start_nets {
    set net [$block findNet $name]
    if {$net == "NULL" || [dict exists $routed $name] || [$net isSpecial]} {
      continue
    }
    set count [spare_hold_net $net]
    if {$count > 0} {
      incr shapes $count
      lappend held $net
    }
  }
  puts "SPARE: [llength $held] nets held, $shapes shapes"
  # Every placed cell is locked, so that the edit session places nothing.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set extract [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
  set result [follow_edits -detailed -extract_args $extract]
  puts "SPARE: edits followed: $result"
  # The edit session's route gives up early; where it leaves violations, a
  # full detailed route goes on from its wires, every other net still held.
  if {[dict exists $result violations] && [dict get $result violations] > 0} {
    detailed_route -droute_end_iter 64 -verbose 1
    puts "SPARE: routed again: [detailed_route -check_only] violations"
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach net $held {
    spare_release_net $net
  }
  puts "SPARE: [llength $held] nets released"
  set faults [check_wiring]
  if {$faults != 0} {
    error "SPARE: $faults wiring faults after the route"
  }
  extract_for_timing
}
