# ECO PLACEMENT AND ROUTING
# The router's own commands for an edit of a routed design: a session is
# opened before the edits, and follow_edits then places the new cells and
# routes the nets that changed. Timing is repaired on extracted wires after,
# with any further options of the repair that a stage gives.
proc eco_open {} {
  set result [follow_edits]
  puts "ECO: session opened: $result"
}

proc eco_place_and_route {args} {
  set extract [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
  set result [follow_edits -detailed -extract_args $extract]
  puts "ECO: edits followed: $result"
  report_worst_slack -max
  report_worst_slack -min
  repair_routed_timing -hold_margin $::env(ECO_HOLD_MARGIN) -extract_args $extract {*}$args
  report_worst_slack -max
  report_worst_slack -min
}

# Repairs setup and hold only, and leaves slew and capacitance as they are.
proc eco_place_and_route_timing_only {} {
  eco_place_and_route -skip_design
}
