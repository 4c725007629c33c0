source /opt/signoff/sdc.tcl

# MODE AND CORNER
# Sign-off names the mode and the corner's role. The flow gets mode flow, which is func with scan_en
# left free so that shift paths get hold repair, and the grade role that bounds all corners at once.
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "flow"}]
set grade_role [expr {[info exists ::env(SIGNOFF_ROLE)] ? $::env(SIGNOFF_ROLE) : "bound"}]
if {$mode ni {func shift flow}} { error "SIGNOFF_MODE is $mode, not func, shift or flow" }
set root [file dirname [file dirname [file normalize [info script]]]]
set grade $root/build/grade/grade.tcl
if {![file exists $grade]} { error "$grade is missing: run tclsh scripts/grade_setup.tcl" }

# CLOCKS
# clk and scan_clk meet in the clock mux, and each mode lets exactly one of them through.
if {$mode eq "shift"} {
    set clock scan_clk
    set period 10000
} else {
    set clock clk
    set period 1176
}
create_clock -name $clock -period $period [get_ports $clock]
set_clock_uncertainty -setup 35 [get_clocks $clock]
set_clock_uncertainty -hold 8 [get_clocks $clock]

# GRADE
source $grade
set_max_fanout 20 [current_design]

# TEST CONTROLS
# The two clocks are never active together, so each mode also holds the idle one low. The idle
# clock then stays out of the timing even where test_mode itself is left free.
if {$mode eq "shift"} {
    # Shift mode: the clock mux passes scan_clk and every clock gate is held open
    set_case_analysis 1 [get_ports test_mode]
    # Shift mode: the core clock is stopped while scan_clk runs
    set_case_analysis 0 [get_ports clk]
    # Shift mode: scan flops take their scan input
    set_case_analysis 1 [get_ports scan_en]
} else {
    # Functional use: scan_clk is stopped while the core clock runs
    set_case_analysis 0 [get_ports scan_clk]
}
if {$mode eq "func"} {
    # Functional use: the clock mux passes clk and clock gates follow their enables
    set_case_analysis 0 [get_ports test_mode]
}
if {$mode eq "flow"} {
    # The flow leaves test_mode free, so that its net to every clock gate gets buffered, and holds
    # the clock mux's own select pins instead, so that only clk reaches the tree
    set_case_analysis 1 [get_pins u_clock_mux.u_select/A2]
    set_case_analysis 0 [get_pins u_clock_mux.u_select/B2]
}
if {$mode eq "func"} {
    # Functional mode: scan flops take their functional input
    set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
set west_inputs [get_ports {west_valid west_type* west_lane_valid* west_value* west_row* west_col*}]
set east_outputs [get_ports east_*]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
# Timing views are written without a driver on the clock port, because the model would add its delay to every arc.
if {!([info exists ::env(SDC_VIEWS)] && $::env(SDC_VIEWS))} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports $clock]
}
set_load 5 [all_outputs]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers. Shift has no budget of its own, so every
# port there gets half the scan_clk period outside, because functional inputs still reach the D pins of
# scan flops, whose setup arcs hold whatever scan_en is.
set outside [at_mean_arrival $clock]
if {$mode eq "shift"} {
    foreach ports [list $west_inputs [get_ports scan_in*]] {
        set_input_delay {*}$outside -max 5000 $ports
        set_input_delay {*}$outside -min 0 $ports
    }
    foreach ports [list [get_ports west_ready] $east_outputs [get_ports scan_out*]] {
        set_output_delay {*}$outside -max 5000 $ports
        set_output_delay {*}$outside -min 0 $ports
    }
} else {
    # West port
    set_input_delay {*}$outside -max 500 $west_inputs
    set_input_delay {*}$outside -min 0 $west_inputs
    set_output_delay {*}$outside -max 590 [get_ports west_ready]
    set_output_delay {*}$outside -min 0 [get_ports west_ready]

    # East port
    set_output_delay {*}$outside -max 470 $east_outputs
    set_output_delay {*}$outside -min 0 $east_outputs

    # Scan ports
    # They carry no function outside shift, so in this mode the tester's side takes a tenth of the period.
    set_input_delay {*}$outside -max [expr {0.1 * $period}] [get_ports scan_in*]
    set_input_delay {*}$outside -min 0 [get_ports scan_in*]
    set_output_delay {*}$outside -max [expr {0.1 * $period}] [get_ports scan_out*]
    set_output_delay {*}$outside -min 0 [get_ports scan_out*]
}
if {$mode eq "flow"} {
    # scan_en and test_mode change only between modes, so they are timed from the clock edge with no outside share
    set_input_delay {*}$outside -max 0 [get_ports {scan_en test_mode}]
    set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]
}

# RESET
# rst_n is asserted asynchronously into the reset synchronizer, the gate that forces west_ready low
# and the gates that clear the east outputs. Its paths are bound to one period of the mode's clock,
# so that all of them see an assertion within a cycle. Hold does not apply, because the synchronizer
# retimes the release.
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
# The gate on west_ready must close within 300 ps of an assertion, so that no beat is taken at an
# edge that reset falls that far ahead of. The timer counts the port's output delay into a bound
# that ends on an output, so the bound is 300 ps plus the 590 ps budget of west_ready.
if {$mode ne "shift"} {
    set_max_delay 890 -ignore_clock_latency -from [get_ports rst_n] -to [get_ports west_ready]
}
set_false_path -hold -from [get_ports rst_n]
