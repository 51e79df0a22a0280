set inputs {KIND LEVEL NETLIST SPEF SDC CORNERS REPORT}
foreach name $inputs {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL handoff sdc: $name is not set"
    exit 1
  }
}
set kind $::env(KIND)
if {$kind ni {helper handoff}} {
  puts "FAIL handoff sdc: KIND must be helper or handoff"
  exit 1
}
set corners $::env(CORNERS)
set files [list $::env(NETLIST) $::env(SPEF) $::env(SDC)]
foreach corner $corners {
  if {![info exists ::env(LIBS_$corner)] || $::env(LIBS_$corner) eq ""} {
    puts "FAIL handoff sdc: LIBS_$corner is not set"
    exit 1
  }
  lappend files {*}$::env(LIBS_$corner)
  if {[info exists ::env(VIEW_$corner)]} {
    lappend files {*}$::env(VIEW_$corner)
  }
}
foreach file $files {
  if {![file exists $file]} {
    puts "FAIL handoff sdc: no file $file"
    exit 1
  }
}

# The hand-off file must stand without the sign-off command's helper, so it
# is refused if it names the helper, and it is read with no such command.
if {$kind eq "handoff"} {
  set in [open $::env(SDC)]
  set number 0
  while {[gets $in line] >= 0} {
    incr number
    if {[regexp {^\s*(source|proc)\M|at_mean_arrival|mean_clock_arrival|clock_arrival|/opt/signoff} $line]} {
      puts "FAIL handoff sdc: $::env(SDC) line $number needs the helper: $line"
      exit 1
    }
  }
  close $in
}
if {[info commands at_mean_arrival] ne ""} {
  puts "FAIL handoff sdc: the timer defines at_mean_arrival before any constraint is read"
  exit 1
}
if {[info commands set_thread_count] ne ""} {
  set_thread_count 4
}

# both corners in one session, as the constraints are read after the tree
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
  if {[info exists ::env(VIEW_$corner)]} {
    foreach lib $::env(VIEW_$corner) {
      read_liberty -corner $corner $lib
    }
  }
}
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF)
}

set ::clock_tree_built 1
if {[catch {with_output_to_variable messages { read_sdc $::env(SDC) }} problem]} {
  puts "FAIL handoff sdc: the $kind session stopped in $::env(SDC): $problem"
  exit 1
}
puts -nonewline $messages
foreach line [split $messages "\n"] {
  if {[regexp {not found|does nothing|matches nothing|is empty} $line]} {
    puts "FAIL handoff sdc: $::env(SDC) names what the design lacks: $line"
    exit 1
  }
}
if {$kind eq "handoff" && [info commands at_mean_arrival] ne ""} {
  puts "FAIL handoff sdc: $::env(SDC) defines at_mean_arrival"
  exit 1
}
set_propagated_clock [all_clocks]

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

proc worst_slack_at {port direction side corner} {
  if {$direction eq "input"} {
    set paths [find_timing_paths -from $port -path_delay $side -scenes $corner -sort_by_slack \
      -group_path_count 1 -endpoint_path_count 1]
  } else {
    set paths [find_timing_paths -to $port -path_delay $side -scenes $corner -sort_by_slack \
      -group_path_count 1 -endpoint_path_count 1]
  }
  set worst none
  foreach path $paths {
    set slack [get_property $path slack]
    if {[string is double -strict $slack] && ($worst eq "none" || $slack < $worst)} {
      set worst $slack
    }
  }
  return [expr {$worst eq "none" ? "none" : [format %.4f $worst]}]
}

# worst setup and hold slack of every port at each corner, in ps
set report [open $::env(REPORT).part w]
puts $report "session $kind level $::env(LEVEL) corners [join $corners ,] sdc $::env(SDC)"
set count 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  set direction [get_property $port direction]
  foreach corner $corners {
    set setup [worst_slack_at $port $direction max $corner]
    set hold [worst_slack_at $port $direction min $corner]
    puts $report "port $name $direction $corner $setup $hold"
  }
  incr count
}
puts $report "end"
close $report
file rename -force $::env(REPORT).part $::env(REPORT)
puts "handoff sdc: $kind session of $::env(LEVEL), $count ports, report $::env(REPORT)"
