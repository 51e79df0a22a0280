# startpoint, endpoint, slack and cells passed of the worst setup paths
proc report_worst_paths {count file} {
  set out [open $file w]
  puts $out [format "%-9s %-6s %-60s %s" slack_ps depth startpoint endpoint]
  foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count $count -endpoint_path_count 1] {
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      lappend cells [get_full_name [get_cells -of_objects $pin]]
    }
    set depth [expr {[llength [lsort -unique $cells]] - 1}]
    puts $out [format "%-9.1f %-6d %-60s %s" [get_property $path slack] $depth \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  close $out
}

proc report_stage {name} {
  global results
  puts "$name: worst setup slack [format %.1f [worst_slack -max]] ps, total negative slack [format %.1f [total_negative_slack -max]] ps"
  report_design_area
  report_worst_paths 20 $results/$name.paths
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} > $results/$name.timing
  report_logic_depth_histogram -exclude_buffers -exclude_inverters > $results/$name.depth
}

# the clock gate that a clock pin is fed from last, or the clock port, and
# the buffers passed on the way
proc clock_gate_and_depth {iterm} {
  set net [$iterm getNet]
  set buffers 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $buffers]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return [list none $buffers]
    }
    set inst [$driver getInst]
    if {![single_input_cell $inst]} {
      return [list [$inst getName] $buffers]
    }
    incr buffers
    set net [[input_iterm $inst] getNet]
  }
  return [list none $buffers]
}

# clock arrival at a pin in a scene, midway between early and late
proc clock_arrival_at {pin scene} {
  with_output_to_variable text {
    report_arrival -scene $scene -digits 3 $pin
  }
  if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  error "no rising clock arrival at [get_full_name $pin] in $scene"
}

proc top_hold_class {block start end} {
  set end_inst [file dirname $end]
  set start_inst [file dirname $start]
  if {$start_inst eq "."} {
    switch -glob -- $start {
      gl_* { return link_input }
      px_* { return pixel_input }
      scan_* { return scan_input }
      default { return fabric_input }
    }
  }
  if {$end_inst eq "."} {
    return output_port
  }
  set inst [$block findInst $end_inst]
  if {$inst ne "NULL" && [[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "rast_engine"} {
    return memory
  }
  if {[string match u_engine* $end_inst]} {
    return into_engine
  }
  if {[string match u_engine* $start_inst]} {
    return from_engine
  }
  set inst [$block findInst $start_inst]
  if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
    return from_memory
  }
  if {[file tail $end] eq "SI"} {
    return scan_shift
  }
  return register
}

# Failing hold endpoints by class, each with its capture register's clock
# gate, leaf and latency against the mean arrival of its clock at the fast
# corner. The counts also go to the log.
proc report_top_hold_classes {name margin} {
  global results
  set block [ord::get_db_block]
  set mean [dict create]
  foreach clock {clk hclk} {
    dict set mean $clock [mean_clock_arrival $clock FF]
  }
  set counts [dict create]
  set worst [dict create]
  set lines {}
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set class [top_hold_class $block $start $end]
    set gates -
    set leaf -
    set buffers -
    set offset -
    set clock_pin [get_property $path endpoint_clock_pin]
    set end_inst [$block findInst [file dirname $end]]
    if {$clock_pin ne "" && $end_inst ne "NULL"} {
      set iterm [$end_inst findITerm [file tail [get_full_name $clock_pin]]]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set driver [net_driver [$iterm getNet]]
        if {$driver ne "NULL"} {
          set leaf [[$driver getInst] getName]
        }
        lassign [clock_gate_and_depth $iterm] gate buffers
        set gates $gate
        set clock [get_full_name [get_property $path endpoint_clock]]
        if {[dict exists $mean $clock]} {
          set offset [format %.1f [expr {[clock_arrival_at $clock_pin FF] - [dict get $mean $clock]}]]
        }
      }
    }
    if {$class in {register scan_shift}} {
      set start_iterm [[$block findInst [file dirname $start]] findITerm CLK]
      if {$start_iterm ne "NULL" && [lindex [clock_gate_and_depth $start_iterm] 0] ne $gates} {
        append class _across_gates
      }
    }
    dict incr counts $class
    if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
      dict set worst $class $slack
    }
    lappend lines [format "%-26s %8.1f %-4s %-8s %-32s %-40s %-60s %s" $class $slack $buffers $offset $leaf $gates $end $start]
  }
  set out [open $results/$name.hold w]
  puts $out "hold endpoints under [format %.1f $margin] ps, mean clock arrival at FF: [dict get $mean clk] (clk), [dict get $mean hclk] (hclk)"
  puts $out [format "%-26s %6s %8s" class count worst]
  dict for {class count} $counts {
    puts $out [format "%-26s %6d %8.1f" $class $count [dict get $worst $class]]
    puts "$name: $count hold endpoints of class $class, worst [format %.1f [dict get $worst $class]] ps"
  }
  puts $out ""
  puts $out [format "%-26s %8s %-4s %-8s %-32s %-40s %-60s %s" class slack levels offset leaf gate endpoint startpoint]
  puts $out [join $lines "\n"]
  close $out
}

proc instance_names {block} {
  set names [dict create]
  foreach inst [$block getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# The hold buffers that a repair added, by the pin that each chain of them
# ends at, with that pin's hold slack after the repair.
proc report_new_buffers {name before} {
  global results
  set block [ord::get_db_block]
  set ends [dict create]
  set added 0
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] || ![string match hold* [$inst getName]]} {
      continue
    }
    incr added
    set net [[output_iterm $inst] getNet]
    set sink ""
    while {$net ne "NULL" && $sink eq ""} {
      set next "NULL"
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {![dict exists $before [$load getName]] && [single_input_cell $load]} {
          set next [[output_iterm $load] getNet]
        } else {
          set sink "[$load getName]/[[$iterm getMTerm] getName]"
        }
        break
      }
      set net $next
    }
    if {$sink ne ""} {
      dict lappend ends $sink [$inst getName]
    }
  }
  set out [open $results/$name.buffers w]
  foreach sink [lsort [dict keys $ends]] {
    set pin [get_pins -quiet $sink]
    set slack [expr {$pin eq "" ? "-" : [format %.1f [get_property $pin slack_min]]}]
    puts $out [format "%-4d %8s %s" [llength [dict get $ends $sink]] $slack $sink]
  }
  close $out
  puts "$name: $added hold buffers added before [dict size $ends] pins"
}

# clock arrival of some registers against the mean of their clock, by corner
proc report_clock_offsets {name insts clock} {
  foreach scene {SS FF} {
    set mean [mean_clock_arrival $clock $scene]
    set offsets [lmap inst $insts {expr {[clock_arrival_at [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/CLK] $scene] - $mean}}]
    puts [format "%s: %d registers at %s, %.1f to %.1f ps from the mean of %s (%.1f ps)" $name [llength $insts] \
      $scene [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $clock $mean]
  }
}

# The horizontal channel's box with a margin above and below, and the
# strip's with the margin above, as {x0 y0 x1 y1} in microns.
proc pixel_writer_bands {size margin} {
  set x0 [dict get $size hub_w]
  set x1 [dict get $size die_w]
  set y0 [dict get $size channel_y]
  set y1 [expr {$y0 + [dict get $size channel_h]}]
  return [list [list $x0 [expr {$y0 - $margin}] $x1 [expr {$y1 + $margin}]] \
    [list $x0 0 $x1 [expr {[dict get $size strip_h] + $margin}]]]
}

# Tracks of overflow in a congestion report, inside any of some boxes and
# outside them all.
proc congestion_by_band {report boxes} {
  set inside 0
  set outside 0
  if {![file exists $report]} {
    return [dict create inside 0 outside 0]
  }
  set file [open $report]
  set over ""
  while {[gets $file line] >= 0} {
    if {[regexp {congestion:([0-9]+)} $line -> value]} {
      set over $value
    } elseif {[regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $line -> bx0 by0 bx1 by1]} {
      set within 0
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$bx0 >= $x0 && $bx1 <= $x1 && $by0 >= $y0 && $by1 <= $y1} {
          set within 1
        }
      }
      if {$over eq ""} {
        incr outside
      } elseif {$within} {
        incr inside $over
      } else {
        incr outside $over
      }
      set over ""
    }
  }
  close $file
  return [dict create inside $inside outside $outside]
}

# violations in a detailed routing report
proc drc_count {report} {
  set file [open $report]
  set count [regexp -all -line {^violation type} [read $file]]
  close $file
  return $count
}
