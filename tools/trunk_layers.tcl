# CLOCK TRUNK LAYERS
# The trunks of releases 1.0 to 1.5: the nets that a clock port drives, or
# that feed a tree cell other than a leaf buffer, or a hardened slice. A net
# whose tree loads are all leaf buffers is left out, although it lies above
# them; release 1.6's stages take the corrected rule from
# tools/eco/trunk_layers.tcl. Every such trunk gets the layers in
# TRUNK_LAYERS as a per-net range, which the global and detailed routers and
# the later repairs keep to, pin access excepted, and which nets behind new buffers take over. The global
# router's clock layer range alone reaches only clock nets without register
# or gate pins. A trunk that also feeds clock gates keeps them: a leaf buffer
# ahead of each such gate delayed half of the slice's flops by 30 ps.

namespace eval trunk_layers {
  variable block [ord::get_db_block]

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
}

proc trunk_layers {} {
  lassign $::env(TRUNK_LAYERS) lowest highest
  set names [lmap net [trunk_layers::trunks] {$net getName}]
  set nets [get_nets -quiet $names]
  if {[llength $nets] != [llength $names] || [llength $names] == 0} {
    utl::error FLW 972 "clock trunks: [llength $nets] of [llength $names] trunk nets found for set_net_routing"
  }
  set_net_routing -layers $lowest-$highest $nets
  utl::info FLW 971 [format "clock trunks: %d nets on %s-%s" [llength $names] $lowest $highest]
}
trunk_layers
