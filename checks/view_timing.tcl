set kind [expr {[info exists ::env(KIND)] ? $::env(KIND) : ""}]
if {$kind eq "flat"} {
  set inputs {LIBS NETLISTS TOP SDC SPEF CORNER PORTS REPORT}
} elseif {$kind eq "view"} {
  set inputs {LIBS VIEW WRAPPER TOP SDC CORNER PORTS REPORT}
} else {
  puts "FAIL view timing: KIND must be flat or view"
  exit 1
}
foreach name $inputs {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL view timing: $name is not set"
    exit 1
  }
}
set files [concat $::env(LIBS) $::env(SDC)]
foreach name {NETLISTS SPEF VIEW WRAPPER} {
  if {$name in $inputs} {
    lappend files {*}$::env($name)
  }
}
foreach file $files {
  if {![file exists $file]} {
    puts "FAIL view timing: no file $file"
    exit 1
  }
}
if {[info commands set_thread_count] ne ""} {
  set_thread_count 4
}

foreach lib $::env(LIBS) {
  read_liberty $lib
}
if {$kind eq "flat"} {
  foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
  }
  link_design $::env(TOP)
} else {
  read_liberty $::env(VIEW)
  read_verilog $::env(WRAPPER)
  link_design $::env(TOP)_view
}

# The level's constraints, derates included, with every port delay taken from
# the clock edge at the port rather than from the mean arrival at the port
# registers, which only the flat design has. The view's checks hold the
# derated clock and data paths, and its delays take the derate in the session
# as any cell's do.
proc at_mean_arrival {clock} {
  return [list -clock $clock]
}
set in [open $::env(SDC)]
set text [read $in]
close $in
regsub -all {\\\n} $text { } text
set sdc [file rootname $::env(REPORT)].sdc
set out [open $sdc w]
foreach line [split $text "\n"] {
  if {[regexp {^\s*source\s} $line]} {
    continue
  }
  puts $out $line
}
close $out
read_sdc $sdc

# a flat design of two levels takes the lower level's parasitics at each of
# its instances
if {$kind eq "flat"} {
  read_spef $::env(SPEF)
  if {[info exists ::env(BLOCK)] && $::env(BLOCK) ne ""} {
    if {![info exists ::env(BLOCK_SPEF)] || ![file exists $::env(BLOCK_SPEF)]} {
      puts "FAIL view timing: no parasitics of $::env(BLOCK)"
      exit 1
    }
    set blocks {}
    foreach cell [get_cells *] {
      if {[get_property $cell ref_name] eq $::env(BLOCK)} {
        lappend blocks [get_full_name $cell]
      }
    }
    if {[llength $blocks] == 0} {
      puts "FAIL view timing: no instance of $::env(BLOCK) in $::env(TOP)"
      exit 1
    }
    foreach block $blocks {
      read_spef -path $block $::env(BLOCK_SPEF)
    }
  }
}
set_propagated_clock [all_clocks]

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# worst slack of each port, with the arrival at the path's end and the clock
# that captures it
proc port_path {port direction side} {
  if {$direction eq "input"} {
    set paths [find_timing_paths -from $port -path_delay $side -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
  } else {
    set paths [find_timing_paths -to $port -path_delay $side -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
  }
  foreach path $paths {
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
      continue
    }
    if {![info exists best] || $slack < [lindex $best 0]} {
      set clock [get_property $path endpoint_clock]
      set best [list [format %.3f $slack] [format %.3f [get_property $path arrival]] \
        [expr {$clock eq "" ? "none" : [get_name $clock]}]]
    }
  }
  if {![info exists best]} {
    return {none none none}
  }
  return $best
}

set report [open $::env(REPORT).part w]
puts $report "session kind $kind corner $::env(CORNER) sdc $::env(SDC)"
set count 0
foreach port [get_ports $::env(PORTS)] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  set direction [get_property $port direction]
  lassign [port_path $port $direction max] max_slack max_arrival max_clock
  lassign [port_path $port $direction min] min_slack min_arrival min_clock
  puts $report "port $name $direction $max_slack $max_arrival $min_slack $min_arrival $max_clock $min_clock"
  incr count
}
puts $report "end"
close $report
file rename -force $::env(REPORT).part $::env(REPORT)
puts "view timing: $kind session at $::env(CORNER), $count ports, report $::env(REPORT)"
