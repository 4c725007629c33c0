# TIMING EXTRACTION
# Routed wires extracted with the router's own option for timing, which the
# views and the edit stages share.
proc extract_for_timing {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
}
