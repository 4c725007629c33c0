foreach file $::env(HANDOFF_LIBS) {
  read_liberty $file
}
foreach file $::env(HANDOFF_LEFS) {
  read_lef $file
}
read_def $::env(HANDOFF_DEF)
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS
# Read as sign-off reads them: the mode and the corner's role named, the clock
# tree taken as built, so the port budgets count from the same register, and
# the clock port's driving cell kept. Times are written in ps, the unit of the
# kit's Liberty.
set ::env(SIGNOFF_MODE) $::env(HANDOFF_MODE)
set ::env(SIGNOFF_CORNER) $::env(HANDOFF_CORNER)
set ::env(SIGNOFF_ROLE) $::env(HANDOFF_ROLE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 6 $::env(HANDOFF_SDC)
