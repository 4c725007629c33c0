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

# CLOCK
# In shift the clock on the clk pin is the top's scan_clk, and keeps that name here.
if {$mode eq "shift"} {
    set clock scan_clk
    set period 10000
} else {
    set clock clk
    set period 1176
}
create_clock -name $clock -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks $clock]
set_clock_uncertainty -hold 8 [get_clocks $clock]

# GRADE
source $grade
set_max_fanout 20 [current_design]

# TEST CONTROLS
if {$mode eq "shift"} {
    # Shift mode: clock gates held open
    set_case_analysis 1 [get_ports test_mode]
    # Shift mode: scan flops take their scan input
    set_case_analysis 1 [get_ports scan_en]
} elseif {$mode eq "func"} {
    # Functional use: clock gates follow their enables
    set_case_analysis 0 [get_ports test_mode]
}
# The flow leaves test_mode free as well, so that its net to every clock gate gets buffered.
if {$mode eq "func"} {
    # Functional mode: scan flops take their functional input
    set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
set inputs [get_ports {prod0_* prod1_* cfg_saturate drain_go rst_n scan_in*}]
set outputs [get_ports {drain_len* drain_ready drain_idle drain_valid drain_data* scan_out*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
# Timing views are written without a driver on the clock port, because the model would add its delay to every arc.
if {!([info exists ::env(SDC_VIEWS)] && $::env(SDC_VIEWS))} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}
set_load 5 $outputs

# PORT BUDGETS
# Every port has a flop at the slice edge, so a path between the top and a slice runs flop to flop
# across the spine. Each side leaves 60% of the period outside for the top's register and spine wire,
# and keeps 40% for the port flop and its buffers. rst_n comes from the top's reset register and is timed alike.
set outside [at_mean_arrival $clock]
set budget [expr {0.6 * $period}]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0 $outputs
if {$mode eq "flow"} {
    # scan_en and test_mode change only between modes, so they are timed from the clock edge with no outside share
    set_input_delay {*}$outside -max 0 [get_ports {scan_en test_mode}]
    set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]
}
