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

# A sink ends the clock network: a register, a latch or a memory. A hardened
# slice is no sink, since its own tree goes on inside it.
proc is_sink {inst} {
  set master [$inst getMaster]
  expr {[regexp {^(DFF|SDF|DHL|DLL)} [$master getName]] || ([$master isBlock] && [$master getName] ne "acc_slice")}
}

if {[catch {

# INPUTS
foreach name {CHECK_DEF CHECK_LEFS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not given"
  }
}
foreach file [list $::env(CHECK_DEF) {*}$::env(CHECK_LEFS)] {
  if {![file readable $file]} {
    error "$file is missing"
  }
}
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set level [$block getName]

# Trunks run on M5 and M6 in the slice and on M6 and M7 at the top. Wires
# below that are allowed only as pin access: every shape that lies within
# 1 um of a pin of its own net, which covers the via stack and the short
# jogs that reach a buffer pin on M1.
if {$level eq "acc_slice"} {
  set lowest M5
} elseif {$level eq "sumbe_acc"} {
  set lowest M6
} else {
  error "no trunk layers for the design $level"
}
set lowest_level [[[ord::get_db_tech] findLayer $lowest] getRoutingLevel]
set access [expr {round(1.0 * $dbu)}]

# CLOCK NETS
# The network is followed from the clock ports through every cell that is not
# a sink. A trunk is every clock net above the leaf buffers: one that a clock
# port drives, or that feeds a buffer or inverter of the tree, leaf or not, a
# hardened slice, or a clock gate with such a cell behind it. The leaf nets
# are then the outputs of leaf buffers and clock gates, which feed only sinks.
proc is_gate {inst} {
  regexp {^ICG} [[$inst getMaster] getName]
}

proc output_nets {inst} {
  set nets {}
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
      lappend nets [$output getNet]
    }
  }
  return $nets
}

proc loads {net} {
  set insts {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      lappend insts [$term getInst]
    }
  }
  return $insts
}

proc feeds_only_sinks {net} {
  foreach load [loads $net] {
    if {![is_sink $load]} {
      return 0
    }
  }
  return 1
}

set roots {}
foreach name {clk scan_clk} {
  set port [$block findBTerm $name]
  if {$port != "NULL" && [$port getNet] != "NULL"} {
    lappend roots [$port getNet]
  }
}
result [expr {[llength $roots] > 0}] "clock ports: [lmap net $roots {$net getName}]"

set trunks {}
set leaves 0
set queue $roots
set seen {}
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set trunk [expr {$net in $roots}]
  foreach inst [loads $net] {
    if {[is_sink $inst]} {
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      set trunk 1
      continue
    }
    if {![is_gate $inst]} {
      set trunk 1
    } else {
      foreach gated [output_nets $inst] {
        if {![feeds_only_sinks $gated]} {
          set trunk 1
        }
      }
    }
    lappend queue {*}[output_nets $inst]
  }
  if {$trunk} {
    lappend trunks $net
  } else {
    incr leaves
  }
}
result [expr {[llength $trunks] > 0}] "clock network: [llength $trunks] trunk nets, $leaves leaf nets"

# TRUNK WIRES
foreach net $trunks {
  set pins {}
  foreach term [$net getITerms] {
    set box [$term getBBox]
    lappend pins [list [expr {[$box xMin] - $access}] [expr {[$box yMin] - $access}] \
      [expr {[$box xMax] + $access}] [expr {[$box yMax] + $access}]]
  }
  set wire [$net getWire]
  if {$wire == "NULL"} {
    result 0 "trunk [$net getName]: not routed"
    continue
  }
  set total 0
  set low 0
  set stray_length 0
  set stray_vias 0
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via == "NULL"} {
          set via [$shape getVia]
        }
        set layer_level [[$via getBottomLayer] getRoutingLevel]
        set length 0
      } else {
        set layer_level [[$shape getTechLayer] getRoutingLevel]
        set length [expr {max([$shape getDX], [$shape getDY])}]
        incr total $length
      }
      if {$layer_level >= $lowest_level} {
        continue
      }
      incr low $length
      if {[$shape isVia]} {
        set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        set near 0
        foreach pin $pins {
          lassign $pin x0 y0 x1 y1
          if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            set near 1
            break
          }
        }
        if {!$near} {
          incr stray_vias
        }
        continue
      }

      # The part of a wire that no pin's reach covers, measured along it
      if {[$shape getDX] >= [$shape getDY]} {
        lassign [list [$shape xMin] [$shape xMax] [expr {([$shape yMin] + [$shape yMax]) / 2}] 0] start end across along
      } else {
        lassign [list [$shape yMin] [$shape yMax] [expr {([$shape xMin] + [$shape xMax]) / 2}] 1] start end across along
      }
      set covered {}
      foreach pin $pins {
        lassign $pin x0 y0 x1 y1
        if {$along} {
          lassign [list $y0 $y1 $x0 $x1] low_end high_end side0 side1
        } else {
          lassign [list $x0 $x1 $y0 $y1] low_end high_end side0 side1
        }
        if {$across >= $side0 && $across <= $side1 && $high_end > $start && $low_end < $end} {
          lappend covered [list [expr {max($low_end, $start)}] [expr {min($high_end, $end)}]]
        }
      }
      set reached $start
      foreach span [lsort -integer -index 0 $covered] {
        lassign $span from to
        if {$from > $reached} {
          incr stray_length [expr {$from - $reached}]
        }
        set reached [expr {max($reached, $to)}]
      }
      if {$end > $reached} {
        incr stray_length [expr {$end - $reached}]
      }
    }
  }
  result [expr {$total > 0 && $stray_length == 0 && $stray_vias == 0}] \
    [format "trunk %s: %.1f um, %.2f um below %s at pins, %.3f um and %d vias below %s away from pins" \
      [$net getName] [expr {double($total) / $dbu}] [expr {double($low - $stray_length) / $dbu}] $lowest \
      [expr {double($stray_length) / $dbu}] $stray_vias $lowest]
}

} message]} {
  result 0 "error: $message"
}
finish
