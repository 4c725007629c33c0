# TRUNK REROUTE
# Shared by release 1.6's stages. The trunks that the trunk check failed on
# the start lose their wires, and every trunk takes its layer range, so that
# the edit session routes those nets again on the trunk layers.

# Names of the nets on the FAIL lines of the trunk check's log
proc failed_trunks {log} {
  set names {}
  set file [open $log]
  while {[gets $file line] >= 0} {
    if {[regexp {^FAIL trunk (\S+): } $line -> name]} {
      lappend names $name
    }
  }
  close $file
  if {![regexp {CHECK (PASS|FAIL)} [exec tail -1 $log]]} {
    error "TRUNKS: $log has no verdict"
  }
  return $names
}

proc unroute_trunks {log} {
  set block [ord::get_db_block]
  # The check prints names without the escapes that the database keeps
  set trunks {}
  foreach name [trunk_layers] {
    dict set trunks [string map {\\ {}} $name] $name
  }
  set nets {}
  foreach name [failed_trunks $log] {
    if {![dict exists $trunks $name]} {
      error "TRUNKS: $name failed the check but is no trunk of the hook"
    }
    set net [$block findNet [dict get $trunks $name]]
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend nets $net
  }
  puts "TRUNKS: [dict size $trunks] trunk nets, [llength $nets] to route again: [lmap net $nets {$net getName}]"
  return $nets
}

# ENDPOINT SLACKS
# Setup and hold slack of every register input and output port, by pin
proc endpoint_slacks {} {
  set slacks {}
  foreach pin [concat [all_registers -data_pins] [get_pins -quiet -hierarchical */SI] [all_outputs]] {
    set name [get_full_name $pin]
    if {![dict exists $slacks $name]} {
      dict set slacks $name [list [get_property $pin slack_max] [get_property $pin slack_min]]
    }
  }
  return $slacks
}

# Worst slacks before and after, and every loss over 1 ps to a file
proc report_losses {tag before after file} {
  set losses [open $file w]
  puts $losses "# endpoint, check, slack before and after (ps)"
  set moved 0
  foreach kind {setup hold} index {0 1} {
    set worst 0.0
    set worst_pin -
    set least_before 1e9
    set least_after 1e9
    dict for {name pair} $before {
      if {![dict exists $after $name]} {
        continue
      }
      set old [lindex $pair $index]
      set new [lindex [dict get $after $name] $index]
      if {![string is double -strict $old] || ![string is double -strict $new] || abs($old) > 1e6 || abs($new) > 1e6} {
        continue
      }
      set least_before [expr {min($least_before, $old)}]
      set least_after [expr {min($least_after, $new)}]
      set loss [expr {$old - $new}]
      if {$loss > 1.0} {
        incr moved
        puts $losses [format "%s %s %.2f %.2f" $name $kind $old $new]
      }
      if {$loss > $worst} {
        set worst $loss
        set worst_pin $name
      }
    }
    puts [format "%s: endpoints, worst %s slack %.2f ps before, %.2f ps after" $tag $kind $least_before $least_after]
    puts [format "%s: endpoints, largest %s loss %.2f ps at %s" $tag $kind $worst $worst_pin]
  }
  close $losses
  puts "$tag: endpoints that lost more than 1 ps: $moved of [dict size $before]"
}

# NEIGHBOURS
# Names of the nets with wire on the trunk layers or the layer below within
# 2 um of the pins of the given nets. The route leaves them unheld, so that
# it can move their wires to make way on the trunk layers.
proc trunk_neighbours {nets} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  lassign $::env(TRUNK_LAYERS) lowest highest
  set low [expr {[[$tech findLayer $lowest] getRoutingLevel] - 1}]
  set high [[$tech findLayer $highest] getRoutingLevel]
  set margin [expr {2 * [$block getDbUnitsPerMicron]}]
  set boxes {}
  set own {}
  foreach net $nets {
    dict set own [$net getName] 1
    set xs {}
    set ys {}
    foreach term [$net getITerms] {
      set box [$term getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    lappend boxes [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
      [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
  }
  set names {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire == "NULL" || [$net isSpecial] || [dict exists $own [$net getName]]} {
      continue
    }
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    set near 0
    while {!$near && [$iterator next $shape]} {
      if {[$shape isVia]} {
        continue
      }
      set level [[$shape getTechLayer] getRoutingLevel]
      if {$level < $low || $level > $high} {
        continue
      }
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {[$shape xMin] < $x1 && [$shape xMax] > $x0 && [$shape yMin] < $y1 && [$shape yMax] > $y0} {
          set near 1
          break
        }
      }
    }
    if {$near} {
      lappend names [$net getName]
    }
  }
  puts "TRUNKS: [llength $names] nets near the trunks left free to move"
  return $names
}

# Start nets less the given names, for the route to hold
proc held_nets {start_nets free} {
  set skip {}
  foreach name $free {
    dict set skip $name 1
  }
  lmap name $start_nets {expr {[dict exists $skip $name] ? [continue] : $name}}
}
