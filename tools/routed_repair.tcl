# REPAIR ON THE ROUTED WIRES
# Hold into the slices' scan inputs read up to 16 ps worse on the extracted
# routes than on the global routes that the last hold repair saw, because the
# slices' clock pins come later once the trunks are drawn. Rounds of repair
# on extracted wires, each routed again by the detailed router, close them.
define_process_corner -ext_model_index 0 X
repair_routed_timing -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
report_worst_slack -max
report_worst_slack -min
