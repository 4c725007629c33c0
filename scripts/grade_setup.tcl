#!/usr/bin/env tclsh

set root [file dirname [file dirname [file normalize [info script]]]]
set output [expr {$argc > 0 ? [file normalize [lindex $argv 0]] : "$root/build/grade/grade.tcl"}]
set flow_home [expr {[info exists env(FLOW_HOME)] ? $env(FLOW_HOME) : "/opt/orfs/flow"}]
set libraries [expr {[info exists env(PLATFORM_DIR)] ? $env(PLATFORM_DIR) : "$flow_home/platforms/asap7"}]/lib/NLDM

# GRADE
set ocv 0.05
set aging 0.05
set net_ocv 0.05
set typical_view_margin 0.10                  ;# on top of the corner scaling
set data_transition_ps 90
set clock_transition_ps 60
set reference_cell DFFHQNx1_ASAP7_75t_R
set reference_library asap7sc7p5t_SEQ_RVT
set typical_only {fakeregfile_128x64}

proc read_text {path} {
    set channel [open $path rb]
    if {[string match *.gz $path]} { zlib push gunzip $channel }
    set text [read $channel]
    close $channel
    return $text
}

proc corner_file {corner} {
    global libraries reference_library
    set found [glob -nocomplain -directory $libraries ${reference_library}_${corner}_nldm_*.lib ${reference_library}_${corner}_nldm_*.lib.gz]
    if {[llength $found] != 1} { error "expected one $reference_library Liberty file for $corner in $libraries, found [llength $found]" }
    return [lindex $found 0]
}

# Every entry of the clock to QN tables (rise, then fall) of the cell.
proc clock_to_output {path cell} {
    set text [read_text $path]
    set start [string first "cell ($cell)" $text]
    if {$start < 0} { error "$cell is not in $path" }
    set end [string first "\n  cell (" $text [expr {$start + 1}]]
    set body [string range $text $start [expr {$end < 0 ? "end" : $end}]]
    set arc [string first "timing_type : rising_edge;" $body]
    if {$arc < 0} { error "$cell in $path has no rising_edge arc" }
    set values {}
    foreach table {cell_rise cell_fall} {
        if {![regexp -start $arc "$table \\(\[^)\]*\\) \\{(\[^\}\]*)\\}" $body -> group]} { error "$cell in $path has no $table" }
        regexp {values \((.*)\)} $group -> numbers
        lappend values {*}[regexp -all -inline {[-0-9.eE]+} [string map {\\ " " \" " " , " "} $numbers]]
    }
    return $values
}

proc ratios {corner typical} {
    set found {}
    foreach value $corner base $typical { lappend found [expr {$value / $base}] }
    return [lsort -real $found]
}

# CORNER FACTORS
set typical [clock_to_output [corner_file TT] $reference_cell]
set slow [ratios [clock_to_output [corner_file SS] $reference_cell] $typical]
set fast [ratios [clock_to_output [corner_file FF] $reference_cell] $typical]
if {[llength $slow] != [llength $typical] || [llength $fast] != [llength $typical] || [llength $typical] == 0} {
    error "the corners' tables of $reference_cell differ in size"
}
set ss_factor [expr {ceil([lindex $slow end] * 1000) / 1000.0}]
set ff_factor [expr {floor([lindex $fast 0] * 1000) / 1000.0}]
puts [format "grade: %s clock to QN, SS/TT %.3f to %.3f, FF/TT %.3f to %.3f over %d table entries" \
    $reference_cell [lindex $slow 0] [lindex $slow end] [lindex $fast 0] [lindex $fast end] [llength $typical]]
puts "grade: ss_factor $ss_factor (largest), ff_factor $ff_factor (smallest)"

# TYPICAL-ONLY VIEWS
foreach macro $typical_only {
    if {![file exists $libraries/$macro.lib]} { error "$macro.lib is not in $libraries" }
    if {[llength [glob -nocomplain -directory $libraries ${macro}*{SS,FF,ss,ff,slow,fast}*]]} {
        error "$macro has corner views in $libraries, so it needs no typical-view derate"
    }
}

# Scale the typical view to the corner, then add the margin. A factor that would bring the macro toward
# the typical corner is held at 1, so no corner is easier than the typical view with its margin.
# Derates compose as products: aging on top of OCV, and aging on top of the typical-view margin.
proc round3 {value} { format %.4f $value }
set typical_view_late [expr {(1 + $typical_view_margin) * (1 + $aging)}]
set typical_view_early [expr {1 - $typical_view_margin}]
set macro_derates {}
foreach {role factor} [list slow $ss_factor typical 1.0 fast $ff_factor] {
    set late [round3 [expr {max($factor, 1.0) * $typical_view_late}]]
    set early [round3 [expr {min($factor, 1.0) * $typical_view_early}]]
    dict set macro_derates $role [list $late $early $late]
}
set bound_late [round3 [expr {$ss_factor * $typical_view_late}]]
dict set macro_derates bound [list $bound_late [round3 [expr {$ff_factor * $typical_view_early}]] $bound_late]
dict for {role values} $macro_derates {
    puts "grade: $typical_only at $role: cell delay late [lindex $values 0], early [lindex $values 1], checks [lindex $values 2]"
}

# WRITE
set cell_late [round3 [expr {(1 + $ocv) * (1 + $aging)}]]
set cell_early [round3 [expr {1 - $ocv}]]
set net_late [round3 [expr {1 + $net_ocv}]]
set net_early [round3 [expr {1 - $net_ocv}]]
file mkdir [file dirname $output]
set channel [open $output.part w]
puts $channel "# Written by scripts/grade_setup.tcl from $libraries. Run that script again instead of editing.
# $reference_cell clock to QN against TT: SS [round3 [lindex $slow 0]] to [round3 [lindex $slow end]], FF [round3 [lindex $fast 0]] to [round3 [lindex $fast end]].
# Times in ps. The caller sets grade_role (slow, typical, fast, or bound for a session with several corners).

# CELLS AND NETS
set_timing_derate -cell_delay -late $cell_late
set_timing_derate -cell_delay -early $cell_early
set_timing_derate -net_delay -late $net_late
set_timing_derate -net_delay -early $net_early

# TYPICAL-ONLY MACROS
# Each role gives {cell delay late, cell delay early, setup and hold checks}. A check derate multiplies the
# setup time (late) and the hold time (early) in OpenSTA, so both stay at or above 1.
set grade_macro_derates {$macro_derates}
if {!\[dict exists \$grade_macro_derates \$grade_role\]} { error \"grade_role is \$grade_role, not one of \[dict keys \$grade_macro_derates\]\" }
lassign \[dict get \$grade_macro_derates \$grade_role\] grade_late grade_early grade_check
foreach grade_macro {$typical_only} {
    set grade_cells \[get_lib_cells -quiet */\$grade_macro\]
    if {!\[llength \$grade_cells\]} continue
    set_timing_derate -cell_delay -late \$grade_late \$grade_cells
    set_timing_derate -cell_delay -early \$grade_early \$grade_cells
    set_timing_derate -cell_check -late \$grade_check \$grade_cells
    set_timing_derate -cell_check -early \$grade_check \$grade_cells
}

# TRANSITIONS
set_max_transition $data_transition_ps \[current_design\]
set_max_transition -clock_path $clock_transition_ps \[all_clocks\]"
close $channel
file rename -force $output.part $output
puts "grade: wrote $output"
