set failed 0
proc result {pass text} {
  global failed
  if {!$pass} {
    set failed 1
  }
  puts "[expr {$pass ? "PASS" : "FAIL"}] $text"
}

# SESSIONS
# Each mode and corner is timed in a session of its own, since the modes read
# the constraints with different case analysis and clock names, and a session
# with several corners mixes their clock latencies. The four sessions run side
# by side on one thread each.
if {![info exists ::env(CHECK_MODE)]} {
  if {[catch {
    foreach name {CHECK_TOP CHECK_SDC CHECK_LEFS CHECK_SLOW_LIBS CHECK_FAST_LIBS CHECK_NETLISTS CHECK_SPEF} {
      if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not given"
      }
    }
    set files [concat $::env(CHECK_SDC) $::env(CHECK_LEFS) $::env(CHECK_SLOW_LIBS) $::env(CHECK_FAST_LIBS) \
      $::env(CHECK_NETLISTS) $::env(CHECK_SPEF)]
    if {[info exists ::env(CHECK_BLOCK_SPEF)]} {
      lappend files $::env(CHECK_BLOCK_SPEF)
    }
    foreach file $files {
      if {![file readable $file]} {
        error "$file is missing"
      }
    }
    set sessions {}
    foreach mode {func shift} {
      foreach corner {slow fast} {
        set ::env(CHECK_MODE) $mode
        set ::env(CHECK_CORNER) $corner
        lappend sessions "$mode $corner" [open "|[info nameofexecutable] -no_init -threads 1 -exit [info script] 2>@1"]
      }
    }
    unset ::env(CHECK_MODE)
    foreach {session channel} $sessions {
      set lines [regexp -all -inline -line {^(?:PASS|FAIL|INFO) .*$} [read $channel]]
      if {[catch {close $channel}] && [llength [lsearch -all -glob $lines "FAIL *"]] == 0} {
        lappend lines "FAIL $session: the session ended in error"
      }
      if {[llength $lines] == 0} {
        lappend lines "FAIL $session: no results"
      }
      foreach line $lines {
        puts $line
        if {[string match "FAIL *" $line]} {
          set failed 1
        }
      }
    }
  } message]} {
    result 0 "error: $message"
  }
  puts [expr {$failed ? "CHECK FAIL" : "CHECK PASS"}]
  exit $failed
}

if {[catch {

# DESIGN
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach library [expr {$corner eq "slow" ? $::env(CHECK_SLOW_LIBS) : $::env(CHECK_FAST_LIBS)}] {
  read_liberty $library
}
foreach netlist $::env(CHECK_NETLISTS) {
  read_verilog $netlist
}
if {[info exists ::env(CHECK_BLOCK)]} {
  link_design -hier $::env(CHECK_TOP)
} else {
  link_design $::env(CHECK_TOP)
}

# CONSTRAINTS AND PARASITICS
# The constraints pick the mode and the grade's corner role from the
# environment, as in sign-off. Parasitics are read after them, since a load
# set later would be timed without its wire.
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_ROLE) $corner
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)
set blocks {}
if {[info exists ::env(CHECK_BLOCK)]} {
  # Instances are taken from the netlists, since a flat link keeps no
  # hierarchical cells to query.
  foreach netlist $::env(CHECK_NETLISTS) {
    set channel [open $netlist]
    foreach {match instance} [regexp -all -inline -line "^\\s*$::env(CHECK_BLOCK)\\s+(\\S+)\\s*\\(" [read $channel]] {
      lappend blocks $instance
    }
    close $channel
  }
  foreach block $blocks {
    read_spef -path $block $::env(CHECK_BLOCK_SPEF)
  }
  result [expr {[llength $blocks] > 0}] "$mode $corner: [llength $blocks] instances of $::env(CHECK_BLOCK) with their parasitics"
}

# A block whose parasitics were not taken leaves all its nets bare. Bare
# drivers on a level's own nets are sign-off's concern at that level.
sta::with_output_to_variable text { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
  error "no count of unannotated drivers in: $text"
}
set nets [llength [get_nets -hierarchical *]]
result [expr {$unannotated <= 0.01 * $nets}] "$mode $corner: $unannotated of $nets nets without parasitics (at most 1%)"

# SLACK
# Register to register, memories included, inside and across the levels.
# Port budgets count from the mean arrival at one level's own registers,
# so paths from and to ports are left to each level's sign-off.
set memories [get_cells -hierarchical -quiet -filter "ref_name =~ fakeregfile*"]
set launch [concat [all_registers -clock_pins] [get_pins -quiet -of_objects $memories -filter "direction == input && name =~ *clk"]]
set capture [concat [all_registers -data_pins] [get_pins -quiet -of_objects $memories -filter "direction == input && name !~ *clk"]]
foreach {kind delay} {setup max hold min} {
  set ends [find_timing_paths -from $launch -to $capture -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    error "no $kind path between registers"
  }
  set worst [get_property [lindex $ends 0] slack]
  set endpoint [get_full_name [get_property [lindex $ends 0] endpoint]]
  result [expr {$worst >= 0}] [format "%s %s %s: worst slack %.1f ps between registers, at %s" \
    $mode $corner $kind $worst $endpoint]
}

# CLOCK ARRIVAL AT EVERY SINK
# Sinks are the clock pins of every register and memory, inside the slices
# too. Both ends of the skew are late arrivals, so the derate scales them alike.
set sinks [all_registers -clock_pins]
foreach cell [all_registers -cells] {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] eq "input" && [sta::is_clock $pin]} {
      lappend sinks $pin
    }
  }
}
set arrivals {}
foreach pin $sinks {
  set name [get_full_name $pin]
  if {[dict exists $arrivals $name]} {
    continue
  }
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time] || $time < -1e9} {
    error "$name has no clock arrival"
  }
  dict set arrivals $name $time
}
set order [lsort -real -stride 2 -index 1 $arrivals]
result [expr {[llength $order] > 0}] "$mode $corner clock: [expr {[llength $order] / 2}] sinks"
if {[llength $order]} {
  lassign [lrange $order 0 1] first earliest
  lassign [lrange $order end-1 end] last latest
  result [expr {$latest <= 595.0}] [format "%s %s insertion delay: %.1f ps at most (595)" $mode $corner $latest]
  result [expr {$latest - $earliest <= 100.0}] [format "%s %s skew: %.1f ps, arrivals %.1f (%s) to %.1f ps (%s) (100)" \
    $mode $corner [expr {$latest - $earliest}] $earliest $first $latest $last]
}

# CLOCK TRANSITION
# Every pin of the clock network, gates and tree cells inside the slices
# included, against the specification's 60 ps.
set clock_slew_limit [expr {[info exists ::env(CHECK_CLOCK_SLEW_PS)] ? $::env(CHECK_CLOCK_SLEW_PS) : 60.0}]
set worst_slew 0.0
set worst_pin ""
set over 0
set clock_pins 0
set network_pins {}
foreach pin [get_pins -hierarchical *] {
  if {![get_property $pin is_hierarchical] && [sta::is_clock $pin]} {
    lappend network_pins $pin
  }
}
foreach pin $network_pins {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    continue
  }
  incr clock_pins
  if {$slew > $clock_slew_limit} {
    incr over
  }
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
result [expr {$clock_pins > 0 && $over == 0}] [format "%s %s clock transition: %.1f ps at most, at %s, over %d clock pins; %d over %.0f ps" \
  $mode $corner $worst_slew $worst_pin $clock_pins $over $clock_slew_limit]

} message]} {
  result 0 "$::env(CHECK_MODE) $::env(CHECK_CORNER): error: $message"
}
exit $failed
