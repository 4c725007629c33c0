# CLOCK TRUNK LAYERS
# A trunk is every clock net above the leaf
# buffers: one that a clock port drives, or that feeds a tree cell other than
# a leaf buffer, or a hardened slice. Registers and clock gates that hang on a
# trunk get a leaf buffer of their own, so that trunks drive tree cells alone.
# Every trunk then gets the trunk layers as a per-net range, which the global
# and detailed routers and the later repairs keep to (pin access excepted),
# and which nets behind new buffers take over. The global router's clock
# layer range alone reaches only clock nets without register or gate pins.
#
# TRUNK_LAYERS: lowest and highest trunk layer, such as "M5 M6".

namespace eval trunk_layers {
  variable block [ord::get_db_block]
  variable db [ord::get_db]
  variable dbu [[ord::get_db_block] getDbUnitsPerMicron]

  proc is_sink {inst} {
    set master [$inst getMaster]
    expr {[regexp {^(DFF|SDF|DHL|DLL)} [$master getName]] || ([$master isBlock] && [$master getName] ne "acc_slice")}
  }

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

  proc load_terms {net} {
    set terms {}
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} {
        lappend terms $term
      }
    }
    return $terms
  }

  proc is_leaf_buffer {inst} {
    foreach net [output_nets $inst] {
      foreach term [load_terms $net] {
        set load [$term getInst]
        if {[is_sink $load]} {
          continue
        }
        if {[is_gate $load]} {
          foreach gated [output_nets $load] {
            foreach flop [load_terms $gated] {
              if {![is_sink [$flop getInst]]} {
                return 0
              }
            }
          }
          continue
        }
        return 0
      }
    }
    return 1
  }

  # Trunk nets, breadth first from the clock ports
  proc trunks {} {
    variable block
    set roots {}
    foreach name {clk scan_clk} {
      set port [$block findBTerm $name]
      if {$port != "NULL" && [$port getNet] != "NULL"} {
        lappend roots [$port getNet]
      }
    }
    set trunks {}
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
      foreach term [load_terms $net] {
        set inst [$term getInst]
        if {[is_sink $inst]} {
          continue
        }
        if {[[$inst getMaster] isBlock]} {
          set trunk 1
          continue
        }
        if {![is_gate $inst] && ![is_leaf_buffer $inst]} {
          set trunk 1
        }
        lappend queue {*}[output_nets $inst]
      }
      if {$trunk} {
        lappend trunks $net
      }
    }
    return $trunks
  }

  # One leaf buffer at the middle of the registers and gates that a trunk drives
  proc split {net} {
    variable block
    variable db
    set leaves {}
    foreach term [load_terms $net] {
      set inst [$term getInst]
      if {[is_sink $inst] || [is_gate $inst]} {
        lappend leaves $term
      }
    }
    if {![llength $leaves]} {
      return 0
    }
    set x 0
    set y 0
    foreach term $leaves {
      lassign [[$term getInst] getLocation] inst_x inst_y
      incr x $inst_x
      incr y $inst_y
    }
    set count [llength $leaves]
    set master [$db findMaster [expr {$count > 8 ? "BUFx8_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]]
    set name "[$net getName]_leaf"
    set buffer [odb::dbInst_create $block $master "${name}_buffer"]
    set leaf_net [odb::dbNet_create $block $name]
    $leaf_net setSigType CLOCK
    foreach term $leaves {
      $term disconnect
      $term connect $leaf_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $leaf_net
    $buffer setLocation [expr {$x / $count}] [expr {$y / $count}]
    $buffer setPlacementStatus PLACED
    return $count
  }
}

proc trunk_layers {} {
  lassign $::env(TRUNK_LAYERS) lowest highest
  set split_nets 0
  set moved 0
  foreach net [trunk_layers::trunks] {
    set count [trunk_layers::split $net]
    if {$count} {
      incr split_nets
      incr moved $count
    }
  }
  if {$split_nets} {
    global_connect
    detailed_placement
  }
  set names [lmap net [trunk_layers::trunks] {$net getName}]
  set nets [get_nets -quiet $names]
  if {[llength $nets] != [llength $names] || [llength $names] == 0} {
    utl::error FLW 972 "clock trunks: [llength $nets] of [llength $names] trunk nets found for set_net_routing"
  }
  set_net_routing -layers $lowest-$highest $nets
  utl::info FLW 971 [format "clock trunks: %d nets on %s-%s, %d leaf buffers for %d registers and gates" \
    [llength $names] $lowest $highest $split_nets $moved]
}
trunk_layers
