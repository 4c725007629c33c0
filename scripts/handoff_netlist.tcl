read_db $::env(HANDOFF_ODB)

# PHYSICAL-ONLY CELLS
# Every master without a signal pin: taps, fillers and decaps.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach pin [$master getMTerms] {
      if {[$pin getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $physical} {
    incr removed
  }
}
puts "handoff: $removed physical-only instances of [llength [[ord::get_db_block] getInsts]]"

# NETLISTS
# The physical netlist keeps every cell with its supply pins, since taps and
# decaps connect to nothing else.
write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
write_verilog -include_pwr_gnd $::env(HANDOFF_PHYSICAL_NETLIST)
