# CLOCK TRUNK LAYERS
# A trunk is every clock net above the leaf buffers: one that a clock port
# drives, or that feeds a buffer or inverter of the tree, leaf or not, a
# hardened slice, or a clock gate with such a cell behind it. The leaf nets
# are the outputs of leaf buffers and clock gates, which feed only sinks.
# trunk_layers gives every trunk the layers in TRUNK_LAYERS as a per-net
# range, which the router and later repairs keep to, pin access excepted.

namespace eval trunk_layers {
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

  # Trunk nets, breadth first from the clock ports
  proc trunks {} {
    set block [ord::get_db_block]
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
      }
    }
    return $trunks
  }
}

proc trunk_layers {} {
  lassign $::env(TRUNK_LAYERS) lowest highest
  set names [lmap net [trunk_layers::trunks] {$net getName}]
  set nets [get_nets -quiet $names]
  if {[llength $nets] != [llength $names] || [llength $names] == 0} {
    utl::error FLW 974 "clock trunks: [llength $nets] of [llength $names] trunk nets found for set_net_routing"
  }
  set_net_routing -layers $lowest-$highest $nets
  utl::info FLW 973 [format "clock trunks: %d nets on %s-%s" [llength $names] $lowest $highest]
  return $names
}
