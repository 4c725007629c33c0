read_db $::env(COUNT_ODB)
set block [ord::get_db_block]
set out [open $::env(COUNT_OUT) w]

proc is_flop {inst} {
  regexp {^(DFF|SDF)} [[$inst getMaster] getName]
}

# qn: behind a flop's QN pin, d: ahead of flop D pins alone
proc inverter_role {inst} {
  set input [[$inst findITerm A] getNet]
  if {$input != "NULL"} {
    foreach pin [$input getITerms] {
      if {[$pin isOutputSignal] && [[$pin getMTerm] getName] eq "QN" && [is_flop [$pin getInst]]} {
        return qn
      }
    }
  }
  set output [[$inst findITerm Y] getNet]
  if {$output == "NULL" || [llength [$output getBTerms]]} {
    return -
  }
  set loads 0
  foreach pin [$output getITerms] {
    if {[$pin isOutputSignal]} {
      continue
    }
    if {[[$pin getMTerm] getName] ne "D" || ![is_flop [$pin getInst]]} {
      return -
    }
    incr loads
  }
  expr {$loads ? "d" : "-"}
}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set role -
  if {[string match INV* $master]} {
    set role [inverter_role $inst]
  }
  puts $out "[$inst getName] $master $role"
}
close $out
