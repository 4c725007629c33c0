# RELEASE 1.4: SPARE-CELL GROUPS
# Puts the spare groups that scripts/spare_plan.py planned into the fill of a
# released routed level, ties their inputs, hangs each spare flop on a leaf
# net of the clock tree, and routes the new nets with every other net held.
# No start cell moves, and only the fill under a group gives way.

# START
# The released final database, read as the flow reads a saved step, with its
# routed wires extracted so that the leaves' transitions are sign-off's.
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
source $::env(SPARE_PLAN)
source $::env(SPARE_LAYOUT_TCL)

# Leaves that may take a spare flop: at most this many loads before it, and
# every load's clock transition at or under this many ps at the slow corner.
set leaf_max_loads $::env(SPARE_LEAF_MAX_LOADS)
set leaf_max_slew $::env(SPARE_LEAF_MAX_SLEW)
# A leaf's clock comes a little later once it drives one more pin, which
# takes from the hold slack of the paths its registers capture and from the
# setup slack of those they launch: both must have this much to give (ps).
set leaf_min_hold $::env(SPARE_LEAF_MIN_HOLD)
set leaf_min_setup $::env(SPARE_LEAF_MIN_SETUP)

set start_nets {}
foreach net [$block getNets] {
  lappend start_nets [$net getName]
}
spare_open

# FILL
# Only the fill cells under a group go; the stage fills the gaps again.
set removed 0
foreach name $spare_fill {
  set inst [$block findInst $name]
  if {$inst == "NULL" || ![string match "FILLER_*" $name]} {
    error "SPARE: $name is no fill cell of the start"
  }
  odb::dbInst_destroy $inst
  incr removed
}
puts "SPARE: $removed fill cells removed"

# GROUPS
# Each group's cells in the planned sites, fixed; every logic input tied to
# the group's own low or high tie net, and every output left open.
set spare_flops {}
set spare_insts {}
set tie_nets {}
foreach group $spare_groups {
  lassign $group group_name threshold cells
  set low [odb::dbNet_create $block "spare_${group_name}_low"]
  set high [odb::dbNet_create $block "spare_${group_name}_high"]
  lappend tie_nets $low $high
  foreach cell $cells {
    lassign $cell name master_name x y orient tied_low tied_high
    set master [$db findMaster $master_name]
    if {$master == "NULL"} {
      error "SPARE: no cell $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend spare_insts $inst
    foreach pin $tied_low {
      [$inst findITerm $pin] connect $low
    }
    foreach pin $tied_high {
      [$inst findITerm $pin] connect $high
    }
    switch -glob $master_name {
      TIELO* { [$inst findITerm L] connect $low }
      TIEHI* { [$inst findITerm H] connect $high }
      SDFH* { lappend spare_flops $inst }
    }
  }
}
foreach net $tie_nets {
  set loads [expr {[llength [$net getITerms]] - 1}]
  if {$loads > 20} {
    error "SPARE: [$net getName] has $loads loads, over the fanout limit of 20"
  }
}
global_connect
puts "SPARE: [llength $spare_groups] groups, [llength $spare_insts] cells, [llength $spare_flops] flops"

# LEAVES
# A leaf net is driven by a buffer of the tree and feeds registers. It may
# take a spare flop if its loads stay well under the limits, its registers'
# paths have slack to give, and no other spare flop took it. A flop takes
# the nearest leaf that no clock gate lies above, if one is within reach;
# else the nearest leaf, gated or not, and the leaf file names the gate. No
# leaf farther than the largest distance is taken.
set leaf_reach $::env(SPARE_LEAF_REACH)
set leaf_max_distance $::env(SPARE_LEAF_MAX_DISTANCE)

proc is_tree_cell {inst} {
  return [regexp {^(BUF|INV|CKINV|CLKBUF|HB)} [[$inst getMaster] getName]]
}

# The clock gate above a net, or "" if the tree reaches the clock's root
# (a port, or the top's clock mux) through buffers alone.
proc leaf_gate {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return ""
    }
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      error "SPARE: [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {[string match "*clock_mux*" [$inst getName]]} {
      return ""
    }
    if {![is_tree_cell $inst]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
    if {$net == "NULL"} {
      error "SPARE: [$inst getName] has no input net"
    }
  }
  error "SPARE: no root within 40 tree cells of [$net getName]"
}

# The latest clock arrival at any register of the level. A spare flop at
# the end of a long wire from its leaf would be clocked later than that, and
# set the level's insertion delay and skew: a leaf is taken only if its own
# latest arrival, and the wire's delay at clock_ps_per_um, stay under it.
set clock_ps_per_um $::env(SPARE_CLOCK_PS_PER_UM)
proc clock_arrival {term} {
  set pin [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
  set time [get_property $pin arrival_max_rise]
  return [expr {[string is double -strict $time] ? $time : 0.0}]
}
set latest 0.0
foreach pin [all_registers -clock_pins] {
  set time [get_property $pin arrival_max_rise]
  if {[string is double -strict $time] && $time > $latest} {
    set latest $time
  }
}
puts [format "SPARE: latest clock arrival at a register %.1f ps" $latest]

set leaves {}
set refused [dict create loads 0 slew 0 slack 0]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver == "NULL" || ![is_tree_cell [$driver getInst]]} {
    continue
  }
  set loads {}
  set registers 0
  foreach term [$net getITerms] {
    if {[$term getInst] == [$driver getInst]} {
      continue
    }
    lappend loads $term
    if {[regexp {^(SDFH|DFF|ASYNC)} [[[$term getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$registers == 0} {
    continue
  }
  if {[llength $loads] > $leaf_max_loads} {
    dict incr refused loads
    continue
  }
  set worst 0.0
  foreach term $loads {
    set pin [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  if {$worst > $leaf_max_slew} {
    dict incr refused slew
    continue
  }
  set tight 0
  foreach term $loads {
    set inst [$term getInst]
    foreach {pin property bound} [list D slack_min $leaf_min_hold SI slack_min $leaf_min_hold \
        QN slack_max $leaf_min_setup Q slack_max $leaf_min_setup] {
      if {[$inst findITerm $pin] == "NULL" || [[$inst findITerm $pin] getNet] == "NULL"} {
        continue
      }
      set slack [get_property [get_pins [$inst getName]/$pin] $property]
      if {[string is double -strict $slack] && $slack < $bound} {
        set tight 1
      }
    }
  }
  if {$tight} {
    dict incr refused slack
    continue
  }
  set arrival 0.0
  foreach term $loads {
    set arrival [expr {max($arrival, [clock_arrival $term])}]
  }
  lappend leaves [list $net [llength $loads] $worst $loads [leaf_gate $net] $arrival]
}
set free_running [llength [lsearch -all -index 4 -exact $leaves ""]]
puts "SPARE: [llength $leaves] leaf nets may take a spare flop, $free_running of them ungated; refused: $refused"

proc leaf_distance {leaf fx fy} {
  upvar dbu dbu
  lassign $leaf net count slew loads
  set distance {}
  foreach term [concat [list [$net getFirstOutput]] $loads] {
    lassign [[$term getInst] getLocation] lx ly
    set d [expr {(abs($lx - $fx) + abs($ly - $fy)) / double($dbu)}]
    if {$distance eq "" || $d < $distance} {
      set distance $d
    }
  }
  return $distance
}

set used {}
set leaf_file [open $::env(RESULTS_DIR)/5_spare_leaves.txt w]
puts $leaf_file "# spare flop, leaf net, loads before it, worst clock transition (ps, SS), distance (um), clock gate above, latest clock arrival on the leaf (ps, SS)"
foreach flop $spare_flops {
  lassign [$flop getLocation] fx fy
  set best {}
  foreach ungated_only {1 0} {
    foreach leaf $leaves {
      if {[dict exists $used [[lindex $leaf 0] getName]]} {
        continue
      }
      if {$ungated_only && [lindex $leaf 4] ne ""} {
        continue
      }
      set distance [leaf_distance $leaf $fx $fy]
      if {($ungated_only && $distance > $leaf_reach) || $distance > $leaf_max_distance} {
        continue
      }
      if {[lindex $leaf 5] + $clock_ps_per_um * $distance > $latest} {
        continue
      }
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best ne ""} {
      break
    }
  }
  if {$best eq ""} {
    error "SPARE: no leaf net left for [$flop getName]"
  }
  lassign $best net count slew loads gate arrival
  dict set used [$net getName] [$flop getName]
  [$flop findITerm CLK] connect $net
  set gate_text [expr {$gate eq "" ? "-" : $gate}]
  puts $leaf_file [format "%s %s %d %.1f %.1f %s %.1f" [$flop getName] [$net getName] $count $slew $best_distance $gate_text $arrival]
  puts [format "SPARE: %s on %s (%d loads, %.1f ps, gate %s, latest arrival %.1f ps), %.1f um away" [$flop getName] \
    [$net getName] $count $slew $gate_text $arrival $best_distance]
}
close $leaf_file

# HOLD
# Spares are kept out of every later repair and sizing.
foreach inst $spare_insts {
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

# ROUTING
# The new nets and the leaves that took a flop are routed; every other net
# keeps its wires.
set routed [concat $tie_nets [lmap name [dict keys $used] {$block findNet $name}]]
spare_route $routed $start_nets
set spare_latest 0.0
foreach name [dict keys $used] {
  set pin [get_pins [dict get $used $name]/CLK]
  set time [get_property $pin arrival_max_rise]
  set spare_latest [expr {max($spare_latest, $time)}]
  puts [format "SPARE: %s/CLK at %.1f ps, clock at %.1f ps, on %s" [dict get $used $name] [get_property $pin slew_max] $time $name]
}
set latest_after 0.0
foreach pin [all_registers -clock_pins] {
  set time [get_property $pin arrival_max_rise]
  if {[string is double -strict $time] && $time > $latest_after} {
    set latest_after $time
  }
}
puts [format "SPARE: latest clock arrival at a spare flop %.1f ps; at any register %.1f ps, %.1f ps before the edit" \
  $spare_latest $latest_after $latest]
report_worst_slack -max
report_worst_slack -min

# FILL
filler_placement $::env(FILL_CELLS)
check_placement -verbose
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
