set inputs {LIBS NETLISTS TOP BLOCK SDC SPEF BLOCK_SPEF CORNER MODE STAGE REPORT}
foreach name $inputs {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL flat timing: $name is not set"
    exit 1
  }
}
foreach file [concat $::env(LIBS) $::env(NETLISTS) $::env(SDC) $::env(SPEF) $::env(BLOCK_SPEF)] {
  if {![file exists $file]} {
    puts "FAIL flat timing: no file $file"
    exit 1
  }
}
# a timer without this command takes its thread count on its command line
if {[info commands set_thread_count] ne ""} {
  set_thread_count 4
}
set report [open $::env(REPORT).part w]

# both levels in one design, timed flat
foreach lib $::env(LIBS) {
  read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $::env(TOP)
read_sdc $::env(SDC)

# parasitics of the top and of each block instance
set blocks {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq $::env(BLOCK)} {
    lappend blocks [get_full_name $cell]
  }
}
if {[llength $blocks] == 0} {
  puts "FAIL flat timing: no instance of $::env(BLOCK) in $::env(TOP)"
  exit 1
}
read_spef $::env(SPEF)
foreach block $blocks {
  read_spef -path $block $::env(BLOCK_SPEF)
}
set_propagated_clock [all_clocks]

# Parasitics of another layout leave drivers of this netlist without wires:
# every driver with a load must be annotated in full.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set partial -1
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
set unannotated 0
set loaded 0
set listing none
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set listing full
  } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
    set listing partial
  } elseif {$listing eq "full" && [regexp {^\s+(\S+)$} $line -> name]} {
    incr unannotated
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set port [get_ports -quiet $name]
      set found [expr {$port ne ""}]
      set net [get_nets -quiet -of_objects $port]
    } else {
      set found 1
      set net [get_nets -quiet -of_objects $pin]
    }
    # an output pin left open drives nothing; a name not found counts
    if {$net eq ""} {
      if {!$found} {
        incr loaded
      }
    } elseif {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0
        || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
      incr loaded
    }
  }
}

puts $report "section session"
puts $report "corner $::env(CORNER)"
puts $report "mode $::env(MODE)"
puts $report "stage $::env(STAGE)"
puts $report "blocks $blocks"
puts $report "parasitics $::env(SPEF) $::env(BLOCK_SPEF)"
puts $report "section parasitics"
puts $report "unannotated $unannotated"
puts $report "unannotated_with_loads $loaded"
puts $report "partially_unannotated $partial"

proc level_of {name blocks} {
  foreach block $blocks {
    if {[string first "$block/" $name] == 0} {
      return $block
    }
  }
  return top
}

proc is_flip_flop {pin} {
  return [regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]
}

# Clock arrival at every flip-flop, by clock and by level: the late arrival
# of the rising edge, which carries the late derate.
set clocked 0
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set latest {}
  set earliest {}
  set count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {![is_flip_flop $pin]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      continue
    }
    incr count
    incr clocked
    set name [get_full_name $pin]
    set level [level_of $name $blocks]
    foreach key [list all $level] {
      if {![dict exists $latest $key] || $arrival > [lindex [dict get $latest $key] 0]} {
        dict set latest $key [list $arrival $name]
      }
      if {![dict exists $earliest $key] || $arrival < [lindex [dict get $earliest $key] 0]} {
        dict set earliest $key [list $arrival $name]
      }
    }
  }
  puts $report "section clock $clock_name"
  puts $report "registers $count"
  foreach key [dict keys $latest] {
    puts $report "latest $key [dict get $latest $key]"
    puts $report "earliest $key [dict get $earliest $key]"
  }
}
set flip_flops 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  incr flip_flops [is_flip_flop $pin]
}
puts $report "section clock reach"
puts $report "flip_flops $flip_flops"
puts $report "unclocked [expr {$flip_flops - $clocked}]"

# Paths between a register of the top and a register of a block, either
# way, in one group.
set top_registers {}
set block_registers {}
foreach cell [all_registers -cells] {
  if {[level_of [get_full_name $cell] $blocks] eq "top"} {
    lappend top_registers $cell
  } else {
    lappend block_registers $cell
  }
}
group_path -name crossing -from $top_registers -to $block_registers
group_path -name crossing -from $block_registers -to $top_registers

# worst slack and the sum of negative slacks over the group's endpoints,
# and its worst ten paths
proc report_crossing {report check side clocks} {
  set stem [file rootname $::env(REPORT)].$check.$clocks
  report_checks -path_group crossing -path_delay $side -format end -group_path_count 1000000 \
    -endpoint_path_count 1 -digits 3 > $stem.ends
  report_checks -path_group crossing -path_delay $side -group_path_count 10 -endpoint_path_count 1 \
    -sort_by_slack -digits 3 -fields {fanout net} > $stem.paths
  set count 0
  set violations 0
  set worst none
  set total 0.0
  set in [open $stem.ends]
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*\S+\s+\(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)} $line -> required arrival slack]} {
      incr count
      if {$worst eq "none" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        incr violations
        set total [expr {$total + $slack}]
      }
    }
  }
  close $in
  puts $report "section crossing $check $clocks"
  puts $report "endpoints $count"
  puts $report "violations $violations"
  puts $report "wns $worst"
  puts $report "tns [format %.3f $total]"
  puts $report "paths $stem.paths"
}

report_crossing $report setup max propagated
report_crossing $report hold min propagated

# Before the clock tree the propagated figures show mostly the unbuffered
# clock nets, so the data paths are also timed with ideal clocks.
if {$::env(STAGE) eq "placed"} {
  unset_propagated_clock [all_clocks]
  report_crossing $report setup max ideal
  report_crossing $report hold min ideal
}
close $report
file rename -force $::env(REPORT).part $::env(REPORT)
puts "flat timing: $::env(TOP) with [llength $blocks] blocks, $::env(CORNER) $::env(MODE), report $::env(REPORT)"
