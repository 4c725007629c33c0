# START
# Release 1.0's final top, read as the flow reads a saved step.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_ODB)
read_sdc $::env(ECO_START_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# CONE
# eco_roots: register, kind and net for its D pin
# eco_cells: new cell, master and its pins as {pin kind net}
# eco_frozen_cone: the cells behind the D pins before the change
source $::env(ECO_CONE)

proc eco_net {kind name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net == "NULL"} {
    if {$kind == "db"} {
      error "ECO: net $name is not in the database"
    }
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# START CELLS
# Every cell of the routed top keeps its place. Fill makes room for the new
# cells and is laid again at the end.
set start_cells {}
foreach inst [$block getInsts] {
  if {[string match "FILLER_*" [$inst getName]]} {
    continue
  }
  lappend start_cells [$inst getName]
}
puts "ECO: [llength $start_cells] start cells"

source $::env(ECO_LAYOUT_TCL)
eco_open

# NEW CELLS
foreach cell $eco_cells {
  lassign $cell name master_name pins
  set master [$db findMaster $master_name]
  if {$master == "NULL"} {
    error "ECO: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach connection $pins {
    lassign $connection pin kind net_name
    [$inst findITerm $pin] connect [eco_net $kind $net_name]
  }
}

# D PINS
# Each D pin's old driver marks where the register's next-state logic stood.
foreach root $eco_roots {
  lassign $root register kind net_name
  set inst [$block findInst $register]
  if {$inst == "NULL"} {
    error "ECO: register $register is not in the database"
  }
  set d_pin [$inst findITerm D]
  set old_driver [[$d_pin getNet] getFirstOutput]
  if {$old_driver == "NULL"} {
    error "ECO: the D pin of $register has no driver"
  }
  set site([$inst getName]) [[$old_driver getInst] getLocation]
  $d_pin disconnect
  $d_pin connect [eco_net $kind $net_name]
}

# PLACEMENT OF NEW CELLS
# A new cell starts at the mean site of the registers and new cells that it
# drives, taken from the D pins back, so the new logic stands where the old
# logic stood.
set new_cells {}
foreach cell $eco_cells {
  lappend new_cells [$block findInst [lindex $cell 0]]
}
foreach inst [lreverse $new_cells] {
  set x_sum 0
  set y_sum 0
  set count 0
  foreach load [[[$inst getFirstOutput] getNet] getITerms] {
    set name [[$load getInst] getName]
    if {[info exists site($name)]} {
      lassign $site($name) x y
      incr x_sum $x
      incr y_sum $y
      incr count
    }
  }
  if {$count == 0} {
    error "ECO: [$inst getName] drives no register or new cell"
  }
  set site([$inst getName]) [list [expr {$x_sum / $count}] [expr {$y_sum / $count}]]
  $inst setLocation {*}$site([$inst getName])
  $inst setPlacementStatus PLACED
}

# NEAREST COPY
# A signal that the layout buffered has copies on each net of its buffer
# tree. A new cell takes the copy whose driver is nearest, which is often a
# buffer that fed the old logic at the same place.
proc buffer_tree {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {![regexp {^(BUF|HB[0-9])} [$master getName]]} {
      continue
    }
    set output [[$iterm getInst] getFirstOutput]
    if {$output != "NULL" && [$output getNet] != "NULL"} {
      lappend nets {*}[buffer_tree [$output getNet]]
    }
  }
  return $nets
}

set rewired 0
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net == "NULL" || [string match "eco_net_*" [$net getName]]} {
      continue
    }
    set best $net
    set best_distance -1
    foreach candidate [buffer_tree $net] {
      set driver [$candidate getFirstOutput]
      if {$driver == "NULL"} {
        continue
      }
      lassign [[$driver getInst] getLocation] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    if {$best != $net} {
      $iterm disconnect
      $iterm connect $best
      incr rewired
    }
  }
}
puts "ECO: $rewired inputs of new cells moved to a nearer copy of their signal"

# DEAD GATES
# A cell of the old cone, buffers of the layout included, goes once its
# output drives nothing, until no more do.
set removed {}
set removing 1
while {$removing} {
  set removing 0
  foreach name $eco_frozen_cone {
    set inst [$block findInst $name]
    if {$inst == "NULL"} {
      continue
    }
    set net [[$inst getFirstOutput] getNet]
    if {$net != "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin_net [$iterm getNet]
      if {$pin_net != "NULL" && ![$pin_net isSpecial]} {
        $iterm disconnect
        if {[llength [$pin_net getITerms]] == 0 && [llength [$pin_net getBTerms]] == 0} {
          odb::dbNet_destroy $pin_net
        }
      }
    }
    lappend removed $name
    odb::dbInst_destroy $inst
    set removing 1
  }
}
puts "ECO: [llength $eco_cells] cells added, [llength $removed] removed"
set removed_file [open $::env(RESULTS_DIR)/5_eco_removed.txt w]
puts $removed_file [join [lsort $removed] "\n"]
close $removed_file

# Start cells are locked while the new ones are legalized and repaired.
set kept {}
foreach name $start_cells {
  set inst [$block findInst $name]
  if {$inst == "NULL"} {
    continue
  }
  if {[$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
eco_place_and_route
foreach inst $kept {
  $inst setPlacementStatus PLACED
}

# FILL
filler_placement $::env(FILL_CELLS)
check_placement -verbose

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
