# Hold endpoints below a margin, counted by what joins launch and capture:
# ports, memories, the engines' boundary, and for registers the clock leaf
# and gate tree of each side, with the scan input apart from the data input.

# the clock gate whose tree drives a net, or root for the ungated tree
proc clock_gate_of {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return root
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return none
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    if {![single_input_cell $inst]} {
      return [$inst getName]
    }
    set net [[input_iterm $inst] getNet]
  }
  return none
}

proc hold_pin_iterm {pin} {
  if {[catch {$pin is_top_level_port} port] || $port} {
    return NULL
  }
  return [sta::sta_to_db_pin $pin]
}

proc hold_class {path_end} {
  set end [hold_pin_iterm [$path_end pin]]
  set start [hold_pin_iterm [$path_end startpoint]]
  if {$start eq "NULL"} {
    return "input port [regsub {\[[0-9]+\]$} [get_full_name [$path_end startpoint]] {}]"
  }
  if {$end eq "NULL"} {
    return "output port [regsub {\[[0-9]+\]$} [get_full_name [$path_end pin]] {}]"
  }
  set end_inst [$end getInst]
  set start_inst [$start getInst]
  if {[$end_inst isBlock] || [$start_inst isBlock]} {
    foreach inst [list $end_inst $start_inst] {
      if {[$inst isBlock] && [[$inst getMaster] getName] eq "rast_engine"} {
        return "engine pin"
      }
    }
    return "memory pin"
  }
  set kind [expr {[[$end getMTerm] getName] eq "SI" ? "scan" : "data"}]
  set end_clock [[$end_inst findITerm CLK] getNet]
  set start_clock [[$start_inst findITerm CLK] getNet]
  if {$end_clock eq "NULL" || $start_clock eq "NULL"} {
    return "$kind, unclocked side"
  }
  if {$end_clock eq $start_clock} {
    return "$kind, one leaf"
  }
  if {[clock_gate_of $end_clock] eq [clock_gate_of $start_clock]} {
    return "$kind, leaves of one gate tree"
  }
  return "$kind, different gate trees"
}

# Writes <name>.hold: for each class the count below 0 and below the margin,
# the worst slack and the mean clock skew, then the worst path of each class.
proc report_hold_classes {name margin_ps} {
  global results
  set margin [expr {$margin_ps * 1e-12}]
  set ends [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $margin_ps]
  set classes [dict create]
  foreach path_end $ends {
    set class [hold_class $path_end]
    set slack [$path_end slack]
    if {![dict exists $classes $class]} {
      dict set classes $class [dict create failing 0 below 0 worst $slack skew 0.0 end $path_end]
    }
    dict with classes $class {
      incr below
      if {$slack < 0} {
        incr failing
      }
      set skew [expr {$skew + [$path_end clk_skew]}]
      if {$slack < $worst} {
        set worst $slack
        set end $path_end
      }
    }
  }
  set out [open $results/$name.hold w]
  puts $out [format "%-36s %8s %8s %10s %10s" class failing "< $margin_ps" "worst ps" "skew ps"]
  set total 0
  set total_failing 0
  foreach class [lsort [dict keys $classes]] {
    dict with classes $class {
      puts $out [format "%-36s %8d %8d %10.1f %10.1f" $class $failing $below [expr {$worst * 1e12}] \
        [expr {$skew / $below * 1e12}]]
      incr total $below
      incr total_failing $failing
    }
  }
  puts $out [format "%-36s %8d %8d" total $total_failing $total]
  foreach class [lsort [dict keys $classes]] {
    puts $out "\nworst path, $class"
    set pin [[dict get $classes $class end] pin]
    with_output_to_variable text {
      report_checks -path_delay min -to $pin -format full_clock_expanded -digits 1
    }
    puts $out $text
  }
  close $out
  puts "$name: $total_failing hold endpoints below 0, $total below $margin_ps ps"
}

# An input port whose net forks to registers that miss hold and to others
# that need its setup slack gets a delay cell before each missing end alone.
# The repair would put its cells after the port buffer, where every branch
# carries them. Each cell grows through the given sizes until its end meets
# the margin, and a second or third follows where the largest falls short,
# timed on the given estimate, or on the parasitics in hand where none is
# given.
proc delay_failing_branches {block margin_ps cells {estimate ""}} {
  set lines {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set port [get_ports [$bterm getName]]
    set failing [find_timing_paths -path_delay min -from $port -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $margin_ps]
    if {[llength $failing] == 0} {
      continue
    }
    set all [find_timing_paths -path_delay min -from $port -group_path_count 100000 -endpoint_path_count 1]
    if {[llength $failing] == [llength $all]} {
      continue
    }
    foreach path_end $failing {
      set pin [$path_end pin]
      set name [get_full_name $pin]
      set before [expr {[$path_end slack] * 1e12}]
      set slack $before
      set chain {}
      while {$slack < $margin_ps && [llength $chain] < 3} {
        set inst [insert_buffer -buffer_cell [lindex $cells 0] -load_pins [list $name] \
          -buffer_name hold_branch -net_name hold_branch]
        foreach cell $cells {
          replace_cell $inst $cell
          if {$estimate ne ""} {
            estimate_parasitics $estimate
          }
          set slack [expr {[[lindex [find_timing_paths -path_delay min -to $pin] 0] slack] * 1e12}]
          if {$slack >= $margin_ps} {
            break
          }
        }
        lappend chain $cell
        incr count
      }
      lappend lines [format "%s: %s before %s, hold %.1f -> %.1f ps" [$bterm getName] [join $chain ", "] $name $before $slack]
    }
  }
  lappend lines "$count delay cells"
  return $lines
}

# The memories' inputs are repaired to a larger hold requirement than the
# registers', since sign-off reads them a few picoseconds below the flow.
proc widen_memory_hold {block uncertainty_ps} {
  global memory_masters
  foreach iterm [macro_clock_pins $block $memory_masters] {
    set pin [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
    set_clock_uncertainty -hold $uncertainty_ps [get_pins $pin]
  }
}
