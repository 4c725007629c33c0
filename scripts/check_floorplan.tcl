set failed 0
proc result {pass text} {
  global failed
  if {!$pass} {
    set failed 1
  }
  puts "[expr {$pass ? "PASS" : "FAIL"}] [string map {\\ {}} $text]"
}

proc finish {} {
  global failed
  puts [expr {$failed ? "CHECK FAIL" : "CHECK PASS"}]
  exit $failed
}

proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

# Signal nets are followed through buffers and inverters, which repair puts
# on scan and port nets.
proc is_repeater {inst} {
  regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

proc output_term {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

# Loads of a net past repeaters, each as {term kind inverted}
proc loads {net {inverted 0}} {
  set found {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    if {[is_repeater $inst]} {
      set next [[output_term $inst] getNet]
      if {$next != "NULL"} {
        set invert [string match *INV* [[$inst getMaster] getName]]
        lappend found {*}[loads $next [expr {$inverted ^ $invert}]]
      }
    } else {
      lappend found [list $term iterm $inverted]
    }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "OUTPUT"} {
      lappend found [list $port bterm $inverted]
    }
  }
  return $found
}

# Driver of a net before repeaters: an instance term, an input port or NULL
proc source {net} {
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} {
      return $port
    }
  }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set inst [$term getInst]
      if {[is_repeater $inst]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] != "NULL"} {
            return [source [$input getNet]]
          }
        }
      }
      return $term
    }
  }
  return NULL
}

proc setting {name} {
  global settings
  if {![dict exists $settings $name]} {
    error "$name is not set in $::env(CHECK_CONFIG)"
  }
  dict get $settings $name
}

if {[catch {

# INPUTS
foreach name {CHECK_DEF CHECK_OUTLINE_DEF CHECK_CONFIG CHECK_LEFS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not given"
  }
}
foreach file [list $::env(CHECK_DEF) $::env(CHECK_OUTLINE_DEF) $::env(CHECK_CONFIG) {*}$::env(CHECK_LEFS)] {
  if {![file readable $file]} {
    error "$file is missing"
  }
}
set settings {}
set channel [open $::env(CHECK_CONFIG)]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $channel

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set level [$block getName]

# TARGETS
# The slice outline is sized to 54% of the core from the synthesized cells,
# with flops counted as scan flops, and the macros, as the plan derives it.
# That share is read from the floorplan, before placement adds buffers and
# the tree; the placed share is printed beside it.
if {$level eq "acc_slice"} {
  set utilization_band {53 55}
  set top_layer M6
  set supply_layer M6
  set chains 4
} elseif {$level eq "sumbe_acc"} {
  set top_layer M7
  set supply_layer M9
  set chains 8
} else {
  error "no targets for the design $level"
}

set db [ord::get_db]
set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# UTILIZATION
# The floorplan's components are read from its DEF as text, since one
# session holds one layout.
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set placed [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "INFO placed utilization %.1f%% of a %.1f x %.1f um core" $placed [um [$core dx]] [um [$core dy]]]

set outline_area 0.0
set outline_cells 0
set in_components 0
set file [open $::env(CHECK_OUTLINE_DEF)]
while {[gets $file line] >= 0} {
  if {[regexp {^COMPONENTS } $line]} {
    set in_components 1
  } elseif {[regexp {^END COMPONENTS} $line]} {
    set in_components 0
  } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "floorplan cell master $master_name has no LEF"
    }
    set outline_area [expr {$outline_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    incr outline_cells
  }
}
close $file
if {$outline_cells == 0} {
  error "no components in $::env(CHECK_OUTLINE_DEF)"
}
set utilization [expr {100.0 * $outline_area / $core_area}]
if {[info exists utilization_band]} {
  lassign $utilization_band low high
  result [expr {$utilization >= $low && $utilization <= $high}] \
    [format "utilization at the floorplan %.1f%% of a %.1f x %.1f um core (%d to %d%%)" $utilization [um [$core dx]] [um [$core dy]] $low $high]
} else {
  puts [format "INFO utilization at the floorplan %.1f%%" $utilization]
}

# ROUTING LAYERS
result [expr {[setting MAX_ROUTING_LAYER] eq $top_layer}] "MAX_ROUTING_LAYER [setting MAX_ROUTING_LAYER] ($top_layer)"

# SUPPLY PINS
# Each supply pin shape must lie on a strap of its own net on that layer.
foreach port [$block getBTerms] {
  if {[$port getSigType] ni {POWER GROUND}} {
    continue
  }
  set net [$port getNet]
  set straps {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $supply_layer} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set shapes 0
  set stray 0
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      incr shapes
      set on_strap 0
      foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
          set on_strap 1
          break
        }
      }
      if {[[$box getTechLayer] getName] ne $supply_layer || !$on_strap} {
        incr stray
      }
    }
  }
  result [expr {$shapes > 0 && $stray == 0}] "supply pin [$port getName]: $shapes shapes, $stray off the $supply_layer straps"
}

# SIGNAL PINS
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set groups {}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  set boxes {}
  foreach pin [$port getBPins] {
    lappend boxes {*}[$pin getBoxes]
  }
  if {[llength $boxes] == 0} {
    result 0 "pin [$port getName] has no shape"
    continue
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {[um [expr {([$box xMin] + [$box xMax]) / 2 - [$die xMin]}]] / $die_width}]
  if {[$box yMax] == [$die yMax]} {
    set edge north
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } else {
    set edge inside
  }
  set name [$port getName]
  regexp {^([a-z0-9]+)_} $name -> prefix
  set group [expr {[info exists prefix] ? $prefix : $name}]
  unset -nocomplain prefix
  dict lappend groups $group [list $name $edge $layer $x]
}

# Each group of ports: the edge, the layer and the span along the edge as a
# share of the die width.
if {$level eq "acc_slice"} {
  set rules {
    prod0 {north M5 0.0 0.333}
    drain {north M5 0.333 0.667}
    prod1 {north M5 0.667 1.0}
    *     {north M5 0.0 1.0}
  }
} else {
  set rules {
    west  {west * 0 1}
    east  {east * 0 1}
    *     {* * 0 1}
  }
}
dict for {group ports} $groups {
  set rule [dict get $rules *]
  if {[dict exists $rules $group]} {
    set rule [dict get $rules $group]
  }
  lassign $rule edge layer low high
  set wrong {}
  foreach port $ports {
    lassign $port name port_edge port_layer x
    if {![string match $edge $port_edge] || ![string match $layer $port_layer] || $x < $low || $x > $high} {
      lappend wrong [format "%s (%s, %s, at %.2f)" $name $port_edge $port_layer $x]
    }
  }
  result [expr {[llength $wrong] == 0}] [format "pins %s_*: %d on the %s edge, %s, from %.2f to %.2f of the width%s" \
    $group [llength $ports] $edge $layer $low $high [expr {[llength $wrong] ? ", misplaced: [lrange $wrong 0 4]" : ""}]]
}

# MACROS
if {$level eq "acc_slice"} {
  set rams {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
      lappend rams [list $inst [[$inst getBBox] xMin]]
    }
  }
  set rams [lmap ram [lsort -integer -index 1 $rams] {lindex $ram 0}]
  result [expr {[llength $rams] == 8 && [llength $macros] == 8}] "macros: [llength $rams] fakeregfile_128x64 of [llength $macros]"

  foreach inst $rams {
    set offset [um [expr {[[$inst getBBox] yMin] - [$core yMin]}]]
    result [expr {$offset >= 0 && $offset <= 1.0}] [format "%s on the south edge: %.3f um above the core" [$inst getName] $offset]
  }

  # A pair is an MY macro and an R0 macro, west to east, whose pin columns
  # face each other across the channel.
  for {set pair 0} {$pair < [llength $rams] / 2} {incr pair} {
    set west [lindex $rams [expr {2 * $pair}]]
    set east [lindex $rams [expr {2 * $pair + 1}]]
    set facing 1
    foreach inst [list $west $east] side {east west} {
      set box [$inst getBBox]
      set pins_x {}
      foreach term [$inst getITerms] {
        if {[$term getSigType] ni {POWER GROUND}} {
          lappend pins_x [expr {([[$term getBBox] xMin] + [[$term getBBox] xMax]) / 2}]
        }
      }
      set pins_x [lsort -integer $pins_x]
      set pin_side [expr {[lindex $pins_x 0] - [$box xMin] < [$box xMax] - [lindex $pins_x end] ? "west" : "east"}]
      if {$pin_side ne $side} {
        set facing 0
      }
    }
    set channel [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    result [expr {[$west getOrient] eq "MY" && [$east getOrient] eq "R0" && $facing && $channel >= 9.0 && $channel <= 12.0}] \
      [format "pair %d: %s %s, %s %s, pins %s, channel %.2f um (9 to 12)" $pair \
        [$west getName] [$west getOrient] [$east getName] [$east getOrient] [expr {$facing ? "facing" : "not facing"}] $channel]
  }
} else {
  set slices {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "acc_slice"} {
      lappend slices $inst
    }
  }
  result [expr {[llength $slices] == 8 && [llength $macros] == 8}] "macros: [llength $slices] acc_slice of [llength $macros]"
  set aspect [expr {$die_width / $die_height}]
  result [expr {$aspect >= 2.45 && $aspect <= 2.55}] [format "aspect %.2f:1 (2.45 to 2.55)" $aspect]

  # The upper row is mirrored so that its ports face the spine.
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set rows {lower {} upper {}}
  foreach inst $slices {
    set box [$inst getBBox]
    set row [expr {[$box yMin] > $middle ? "upper" : "lower"}]
    set orient [expr {$row eq "upper" ? "MX" : "R0"}]
    result [expr {[$inst getOrient] eq $orient}] "[$inst getName] in the $row row, [$inst getOrient] ($orient)"
    dict lappend rows $row [list [$box xMin] [$box xMax]]
  }
  dict for {row spans} $rows {
    set spans [lsort -integer -index 0 $spans]
    result [expr {[llength $spans] == 4}] "$row row: [llength $spans] slices"
    for {set index 1} {$index < [llength $spans]} {incr index} {
      set gap [um [expr {[lindex $spans $index 0] - [lindex $spans [expr {$index - 1}] 1]}]]
      result [expr {$gap >= 0 && $gap <= 12.0}] [format "%s row channel %d: %.2f um (at most 12)" $row $index $gap]
    }
  }
}

# KEEP-OUTS
# No row may lie within the halo around a macro, so no cell can be legalized
# there. Cells themselves are left out, because at global placement they are
# not on rows yet.
set halo_x [setting MACRO_ROWS_HALO_X]
set halo_y [setting MACRO_ROWS_HALO_Y]
result [expr {$halo_x > 0 && $halo_y > 0 && [llength [setting MACRO_PLACE_HALO]] == 2}] \
  "halo settings: MACRO_PLACE_HALO [setting MACRO_PLACE_HALO], rows $halo_x x $halo_y um"
set halos {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend halos [list [$inst getName] \
    [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
    [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}]]
}
set intruders {}
set objects [lmap row [$block getRows] {list "row [$row getName]" [$row getBBox]}]
foreach object $objects {
  lassign $object name box
  foreach halo $halos {
    lassign $halo macro x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend intruders "$name in $macro"
    }
  }
}
result [expr {[llength $halos] > 0 && [llength $intruders] == 0}] \
  "keep-outs: [llength $intruders] rows within the halos of [llength $halos] macros[expr {[llength $intruders] ? ": [lrange $intruders 0 4]" : ""}]"

# SCAN FLOPS
# The reset synchronizers at the top (u_reset_sync, and from release 1.6
# u_east_reset_sync beside the east outputs) have an asynchronous clear,
# which no scan flop of the kit has, so their stages stay plain and out of
# the chains.
# The spare flops of release 1.4 (spare_*) are scan flops that lie on no
# chain until a later change puts them on one.
set scan_flops {}
set spare_flops {}
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] && [string match spare_* [$inst getName]]} {
    dict set spare_flops [$inst getName] 0
    dict set scan_flops [$inst getName] 0
  } elseif {[string match SDFH* $master]} {
    dict set scan_flops [$inst getName] 0
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master] && !($level eq "sumbe_acc" && [regexp {^u_(east_)?reset_sync\.} [$inst getName]])} {
    lappend plain [$inst getName]
  }
}
result [expr {[llength $plain] == 0 && [dict size $scan_flops] > [dict size $spare_flops]}] \
  "scan flops: [expr {[dict size $scan_flops] - [dict size $spare_flops]}] and [dict size $spare_flops] spare, plain flops: [llength $plain] [lrange $plain 0 4]"

# USED SPARE FLOPS
# A metal-only change that takes a spare flop joins it to a chain. Its edit
# list names the flops it used, which must then lie on exactly one chain.
set used_flops {}
if {[info exists ::env(CHECK_USED_SPARES)]} {
  set list_file $::env(CHECK_USED_SPARES)
  if {![file readable $list_file]} {
    error "$list_file is missing"
  }
  set unparsed {}
  set unknown {}
  set used_cells 0
  set number 0
  set channel [open $list_file]
  foreach line [split [read $channel] \n] {
    incr number
    if {[string trim $line] eq "" || [string match #* $line]} {
      continue
    }
    set fields [split $line \t]
    set kind [lindex $fields 0]
    set counts {used 4 cut 3 connect 3 tied 3}
    if {![dict exists $counts $kind] || [llength $fields] != [dict get $counts $kind] || "" in $fields} {
      lappend unparsed "line $number"
      continue
    }
    if {$kind eq "used"} {
      incr used_cells
    }
    if {$kind ne "used" || ![string match SDFH* [lindex $fields 2]]} {
      continue
    }
    set name [lindex $fields 1]
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![dict exists $spare_flops $name] || [[$inst getMaster] getName] ne [lindex $fields 2]} {
      lappend unknown $name
    } else {
      dict set used_flops $name ""
    }
  }
  close $channel
  result [expr {[llength $unparsed] == 0 && $used_cells > 0}] \
    "edit list $list_file: $used_cells used spares, lines that do not parse: [llength $unparsed] [lrange $unparsed 0 4]"
  result [expr {[llength $unknown] == 0}] "used flops that are not spare flops of the listed master: [llength $unknown] [lrange $unknown 0 4]"
}

# CHAINS
# Each chain is followed from scan_in through the SI pins to scan_out. At the
# top the chains of the slices only pass through, from a top port to a slice
# pin and back.
set lengths {}
set ports 0
while {[$block findBTerm "scan_in\[$ports\]"] != "NULL"} {
  incr ports
}
result [expr {$ports >= $chains}] "scan ports: $ports scan_in"
for {set chain 0} {$chain < $ports} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  set end "nothing"
  while {$net != "NULL" && $length <= [dict size $scan_flops]} {
    set next {}
    foreach load [loads $net] {
      lassign $load term kind
      if {$kind eq "bterm" && [string match scan_out* [$term getName]]} {
        lappend next [list $term [$term getName]]
      } elseif {$kind eq "iterm" && ([[$term getMTerm] getName] eq "SI" || [string match scan_in* [[$term getMTerm] getName]])} {
        lappend next [list $term "[[$term getInst] getName]/[[$term getMTerm] getName]"]
      }
    }
    if {[llength $next] != 1} {
      set end "[llength $next] scan loads on [$net getName]"
      break
    }
    lassign [lindex $next 0] term name
    if {[string match scan_out* $name] || [string match */scan_in* $name]} {
      set end $name
      break
    }
    set inst [$term getInst]
    if {![dict exists $scan_flops [$inst getName]]} {
      set end "$name, not a scan flop"
      break
    }
    dict incr scan_flops [$inst getName]
    if {[dict exists $used_flops [$inst getName]]} {
      dict lappend used_flops [$inst getName] $chain
    }
    set last $inst
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  if {[string match */scan_in* $end]} {
    puts "INFO chain $chain: passes into $end"
    continue
  }
  set good [expr {$end eq "scan_out\[$chain\]" && $length > 0}]
  set text "chain $chain: $length flops, ends at $end"
  if {$last ne ""} {
    set data [source [[$last findITerm D] getNet]]
    set samples_port [expr {$data != "NULL" && [$data getObjectType] eq "dbBTerm"}]
    set synchronizer [regexp {^u_(east_)?reset_sync\.} [$last getName]]
    if {$samples_port || $synchronizer} {
      set good 0
    }
    append text ", last flop [$last getName][expr {$samples_port || $synchronizer ? " is a first stage" : ""}]"
  }
  result $good $text
  if {$length > 0} {
    lappend lengths $length
  }
}
result [expr {[llength $lengths] == $chains}] "chains through scan flops: [llength $lengths] ($chains)"
set unchained {}
set chained_spares {}
dict for {name count} $scan_flops {
  if {[dict exists $used_flops $name]} {
    continue
  } elseif {[dict exists $spare_flops $name]} {
    if {$count != 0} {
      lappend chained_spares "$name ($count)"
    }
  } elseif {$count != 1} {
    lappend unchained "$name ($count)"
  }
}
result [expr {[llength $unchained] == 0}] "scan flops not in exactly one chain: [llength $unchained] [lrange $unchained 0 4]"
result [expr {[llength $chained_spares] == 0}] "spare flops on a chain: [llength $chained_spares] [lrange $chained_spares 0 4]"
if {[info exists ::env(CHECK_USED_SPARES)]} {
  set misplaced {}
  dict for {name chains_on} $used_flops {
    if {[llength $chains_on] == 1} {
      puts "INFO used spare flop $name on chain [lindex $chains_on 0]"
    } else {
      lappend misplaced "$name ([llength $chains_on])"
    }
  }
  result [expr {[llength $misplaced] == 0}] \
    "used spare flops not in exactly one chain: [llength $misplaced] of [dict size $used_flops] [lrange $misplaced 0 4]"
}
if {[llength $lengths]} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  result [expr {$longest - $shortest <= 0.01 * $longest}] "chain lengths $shortest to $longest (within 1%)"
}

} message]} {
  result 0 "error: $message"
}
finish
