# START
# Release 1.1's final top, over the gated slice's views, with its routed
# wires extracted.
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

set start_cells {}
foreach inst [$block getInsts] {
  if {![string match "FILLER_*" [$inst getName]]} {
    lappend start_cells [$inst getName]
  }
}
puts "ECO: [llength $start_cells] start cells"

source $::env(ECO_LAYOUT_TCL)
eco_open

# SCAN CLOCK BUFFER
# The scan_clk port net runs some 85 um up the spine's channel to this
# buffer, which drives the clock mux alone. The wire's own load sets most of
# the port net's transition, so the buffer is sized down in place to one
# whose input pin loads it less.
set buffer [$block findInst scan_clock_buffer]
set master [$db findMaster $::env(SCAN_CLOCK_MASTER)]
if {$buffer == "NULL" || $master == "NULL"} {
  error "ECO: scan_clock_buffer and $::env(SCAN_CLOCK_MASTER) must exist"
}
set old_master [[$buffer getMaster] getName]
if {[$master getWidth] > [[$buffer getMaster] getWidth]} {
  error "ECO: $::env(SCAN_CLOCK_MASTER) is wider than $old_master"
}
puts [format "ECO: scan_clock_buffer/A at %.1f ps with %s" [get_property [get_pins scan_clock_buffer/A] slew_max] $old_master]

# The tree step held both of the buffer's nets; they are routed again to its
# new pins and held once more.
set held_nets [list [$block findNet scan_clk] [$block findNet scan_clock_buffered]]
foreach net $held_nets {
  $net setDoNotTouch 0
}
$buffer swapMaster $master
puts [format "ECO: scan_clock_buffer/A at %.1f ps with %s, before routing" [get_property [get_pins scan_clock_buffer/A] slew_max] [$master getName]]

# PLACEMENT AND ROUTING
# Timing alone is repaired. Release 1.1's nets were signed off as they
# stand, and the repair's quicker extraction reads one of them within a
# picosecond of the slew limit, which a buffer would then split.
set kept {}
foreach name $start_cells {
  set inst [$block findInst $name]
  if {$inst != "NULL" && [$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
eco_place_and_route_timing_only
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
foreach net $held_nets {
  $net setDoNotTouch 1
}
puts [format "ECO: scan_clock_buffer/A at %.1f ps, routed and extracted" [get_property [get_pins scan_clock_buffer/A] slew_max]]
lassign [$buffer getLocation] x y
puts "ECO: scan_clock_buffer at $x $y, [[$buffer getMaster] getName]"

# FILL
filler_placement $::env(FILL_CELLS)
check_placement -verbose
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
