foreach file $::env(HANDOFF_LEFS) {
  read_lef $file
}
read_def $::env(HANDOFF_DEF)

# VIA RESISTANCE
# The technology LEF gives the cuts no resistance. They take the platform's
# values in ohms, as in sign-off's extraction, so that this SPEF equals the
# one that sign-off times.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# EXTRACTION
# The kit's rules hold one model, which serves every corner.
define_process_corner -ext_model_index 0 $::env(HANDOFF_CORNER)
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $::env(HANDOFF_SPEF)
