# TIMING WITH THE TREE
# The constraints are read again with the tree built, so that port budgets
# count from the mean arrival at the registers. 1_2_yosys.sdc is the
# committed file as the flow took it in.
set ::clock_tree_built 1
source $::env(RESULTS_DIR)/1_2_yosys.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# CLOCK TRUNKS
# The trunks keep to M6 and M7 from here on. The lead's pad buffers below
# join the trunks, so the layers are set again after them.
source $::env(TRUNK_LAYERS_TCL)

# LEAD OF THE CAPTURE REGISTERS
# Top registers that capture from a slice must clock 0 to 40 ps ahead of the
# slice's flops, because their wires from the slice are too short to cover
# hold on their own. The tree balances the slices' flops with the registers
# through the slices' insertion delay, so the lead comes out near zero and is
# made here by buffers ahead of each slice's clock pin, one at a time until
# the earliest capture register leads by 10 ps. The two slices of a column
# share their capture registers, which is why only the slice side moves.
source $::env(DESIGN_DIR)/clock_lead.tcl
set insertion [slice_insertion $::env(ADDITIONAL_SLOW_LIBS)]
set lead_low 10.0
set lead_high 40.0
set pad_cell BUFx2_ASAP7_75t_L

set pads 0
foreach slice [slice_instances] {
  set pins [capture_clock_pins $slice]
  if {[llength $pins] == 0} {
    utl::warn FLW 953 "$slice: no capture register in the spine under it"
    continue
  }
  for {set round 0} {$round < 6} {incr round} {
    lassign [slice_lead $slice $pins $insertion] lead_min lead_max flops
    if {$lead_min >= $lead_low} {
      break
    }
    insert_buffer -buffer_cell $pad_cell -net [get_nets -of_objects [get_pins $slice/clk]] \
      -load_pins [get_pins $slice/clk] -buffer_name ${slice}_clock_pad$round \
      -net_name ${slice}_clock_pad$round
    incr pads
    estimate_parasitics -placement
  }
  lassign [slice_lead $slice $pins $insertion] lead_min lead_max flops
  utl::info FLW 954 [format "%s: clock pin %.0f ps, flops %.0f ps, %d capture registers lead by %.0f to %.0f ps" \
    $slice [clock_arrival [get_pins $slice/clk]] $flops [llength $pins] $lead_min $lead_max]
  if {$lead_min < 0.0 || $lead_max > $lead_high} {
    utl::warn FLW 956 "$slice: capture registers lead by $lead_min to $lead_max ps, outside 0 to 40 ps"
  }
}
utl::info FLW 955 "clock lead: $pads pad buffers ahead of the slices"
detailed_placement
source $::env(TRUNK_LAYERS_TCL)
estimate_parasitics -placement

# TIMING REPAIR
# The hold buffers (HB*) are barred with the other *xp* cells, and freed
# here for hold repair alone.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing_helper
detailed_placement
check_placement -verbose
report_wns
report_tns
report_worst_slack -min
