proc macro_clock_pins {block patterns} {
  set pins {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$master getName]]} {
        foreach iterm [$inst getITerms] {
          if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
            lappend pins $iterm
          }
        }
        break
      }
    }
  }
  return $pins
}

# Memory clock pins leave the clock net while the tree is built, so that the
# builder does not give them a macro tree of their own, and join the register
# tree after it.
proc detach_macro_clocks {block patterns} {
  set detached {}
  foreach iterm [macro_clock_pins $block $patterns] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend detached $iterm
    $iterm disconnect
  }
  return $detached
}

# a net that a clock port drives through buffers alone, with no clock gate
proc ungated_clock_net {net port} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq $port}]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![single_input_cell $inst]} {
      return 0
    }
    set net [[input_iterm $inst] getNet]
  }
  return 0
}

# Drivers of the leaf nets of the ungated tree of a port, with their places.
proc clock_leaves {block port} {
  set leaves {}
  set seen [dict create]
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![ungated_clock_net $net $port]} {
      continue
    }
    lappend leaves [list [$driver getInst] {*}[inst_center [$driver getInst]]]
  }
  return $leaves
}

# Each memory gets a leaf buffer of its own beside its clock pins, fed from
# the net that feeds the nearest register leaf, or from some buffers above it,
# so that it is clocked with or a little ahead of the registers around it. On
# a register leaf its pins, 25 fF each, would slow that leaf's edges several
# times over.
proc attach_macro_clocks {block detached port {levels_up 0}} {
  set leaves [clock_leaves $block $port]
  if {[llength $leaves] == 0} {
    error "no leaf of the $port tree to hang the memory clocks on"
  }
  set by_inst [dict create]
  foreach iterm $detached {
    dict lappend by_inst [[$iterm getInst] getName] $iterm
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  dict for {name iterms} $by_inst {
    set x 0
    set y 0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found pin_x pin_y
      incr x $pin_x
      incr y $pin_y
    }
    set x [expr {$x / [llength $iterms]}]
    set y [expr {$y / [llength $iterms]}]
    set best ""
    foreach leaf $leaves {
      lassign $leaf inst leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set nearest $inst
      }
    }
    set feed [clock_net_above [[input_iterm $nearest] getNet] $levels_up]
    set buffer_name "clkbuf_macro_[regsub -all {[^A-Za-z0-9]+} $name _]"
    set buffer [odb::dbInst_create $block [$nearest getMaster] $buffer_name]
    set net [odb::dbNet_create $block "${buffer_name}_net"]
    $net setSigType CLOCK
    [input_iterm $buffer] connect $feed
    [output_iterm $buffer] connect $net
    foreach iterm $iterms {
      $iterm connect $net
    }
    place_near $buffer $x $y
    puts "$name: clock from [$feed getName] through $buffer_name, [format %.1f [expr {double($best) / $dbu}]] um from leaf [$nearest getName]"
  }
}

# insertion delay and skew of each clock at each corner
proc report_clock_tree {name corners} {
  global results
  set out [open $results/$name.clock w]
  foreach corner $corners {
    puts $out "corner $corner"
    with_output_to_variable text {
      report_clock_latency -corner $corner -digits 1
      report_clock_skew -corner $corner -digits 1
      report_clock_skew -hold -corner $corner -digits 1
    }
    puts $out $text
  }
  close $out
}

proc place_near {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# A buffer at every port that reaches logic directly, such as a scan output
# that the stitch joined to its last register after the ports were buffered.
# Sign-off asks for one at each port that switches, and later repairs leave
# these alone.
proc buffer_bare_ports {block master_name skip} {
  set master [find_master $master_name]
  set added 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $skip} {
      continue
    }
    set bare 0
    if {[$bterm getIoType] eq "INPUT"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          set bare 1
        }
      }
    } else {
      set driver [net_driver $net]
      set bare [expr {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]
        || [llength [$net getITerms]] > 1}]
    }
    if {!$bare} {
      continue
    }
    set name "port_buffer_[incr added]"
    set buffer [odb::dbInst_create $block $master $name]
    set inner [odb::dbNet_create $block "${name}_net"]
    set input [input_iterm $buffer]
    set output [output_iterm $buffer]
    if {[$bterm getIoType] eq "INPUT"} {
      foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
      }
      $input connect $net
      $output connect $inner
    } else {
      # the port keeps its net, whose name the netlist gives the port
      foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
      }
      $input connect $inner
      $output connect $net
    }
    place_near $buffer {*}[bterm_center $bterm]
    $buffer setDoNotTouch 1
    puts "[$bterm getName]: $name"
  }
  return $added
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc point_along {points distance} {
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $length && $length > 0} {
      set share [expr {$distance / $length}]
      return [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
    }
    set distance [expr {$distance - $length}]
  }
  return [lindex $points end]
}

proc path_length {points} {
  set length 0.0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $length
}

# Lays a chain of buffers along a path of points in microns, evenly at most
# a step apart with the last at its end, fed from a net; returns the net of
# the last buffer.
proc lay_trunk {block feed points step master_name prefix} {
  set master [find_master $master_name]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set length [path_length $points]
  set count [expr {max(1, int(ceil($length / $step)))}]
  set net $feed
  for {set index 1} {$index <= $count} {incr index} {
    lassign [point_along $points [expr {$length * $index / $count}]] x y
    set name "${prefix}_$index"
    set buffer [odb::dbInst_create $block $master $name]
    [input_iterm $buffer] connect $net
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [output_iterm $buffer] connect $net
    place_near $buffer [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setDoNotTouch 1
  }
  puts "$prefix: $count buffers over [format %.1f $length] um"
  return $net
}

# Placement regions keep the tree builder's and the repairs' new cells out of
# their rows; once the cells are placed they are dropped.
proc drop_regions {block} {
  set count 0
  foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
    incr count
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }
  return $count
}

# how far hold falls short of a margin, summed over the endpoints, in ps
proc hold_shortfall {margin_ps} {
  set sum 0.0
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
      -slack_max $margin_ps] {
    set sum [expr {$sum + $margin_ps - [$path_end slack] * 1e12}]
  }
  return $sum
}

# Input ports whose minimum delay counts from the mean clock arrival fail
# hold at registers clocked later than the mean. The clock gate of such
# registers moves up the free tree, one buffer at a time, where that lowers
# the hold shortfall of the whole block against the margin and setup keeps
# the given slack; the registers that these feed then decide how far.
proc raise_gates_for_inputs {block margin_ps setup_floor_ps rounds} {
  set moved {}
  set shortfall [hold_shortfall $margin_ps]
  for {set round 0} {$round < $rounds} {incr round} {
    set gates [dict create]
    foreach path_end [find_timing_paths -path_delay min -from [all_inputs] -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $margin_ps] {
      set iterm [hold_pin_iterm [$path_end pin]]
      if {$iterm eq "NULL" || [[$iterm getInst] isBlock]} {
        continue
      }
      set clock [[$iterm getInst] findITerm CLK]
      if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        continue
      }
      dict incr gates [clock_gate_of [$clock getNet]]
    }
    set changed 0
    dict for {gate count} $gates {
      set inst [$block findInst $gate]
      if {$inst eq "NULL" || ![string match ICG* [[$inst getMaster] getName]]} {
        continue
      }
      set clock_pin [$inst findITerm CLK]
      set driver [net_driver [$clock_pin getNet]]
      if {$driver eq "NULL" || ![single_input_cell [$driver getInst]]} {
        continue
      }
      set lower [$clock_pin getNet]
      set upper [[input_iterm [$driver getInst]] getNet]
      if {[llength [$upper getBTerms]] > 0} {
        continue
      }
      $clock_pin disconnect
      $clock_pin connect $upper
      estimate_parasitics -placement
      set after [hold_shortfall $margin_ps]
      if {$after >= $shortfall || [worst_slack -max] < $setup_floor_ps} {
        $clock_pin disconnect
        $clock_pin connect $lower
        estimate_parasitics -placement
        continue
      }
      lappend moved "$gate ($count input endpoints) to [$upper getName]: hold shortfall\
        [format %.0f $shortfall] to [format %.0f $after] ps, worst setup [format %.1f [worst_slack -max]] ps"
      set shortfall $after
      incr changed
    }
    if {$changed == 0} {
      break
    }
  }
  return $moved
}

# flip-flops that a port drives through buffers alone
proc port_flops {block patterns} {
  set flops {}
  foreach name [ports_matching $block $patterns] {
    set nets [list [[$block findBTerm $name] getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_scan_flop $inst]} {
          lappend flops $inst
        } elseif {[single_input_cell $inst]} {
          lappend nets [[output_iterm $inst] getNet]
        }
      }
    }
  }
  return [lsort -unique $flops]
}

# the net some buffers above a clock net, short of a clock gate or the port
proc clock_net_above {net levels} {
  for {set level 0} {$level < $levels} {incr level} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![single_input_cell [$driver getInst]]} {
      break
    }
    set net [[input_iterm [$driver getInst]] getNet]
  }
  return $net
}

# The same for the leaves of the free tree that clock registers capturing
# inputs: each such leaf buffer moves up the tree one buffer at a time while
# the hold shortfall of the whole block falls, no setup end falls further
# below zero, the worst setup keeps the given slack or its own, and no port
# register on the leaf comes more than the bound before the mean arrival at
# SS.
proc raise_leaves_for_inputs {block patterns margin_ps setup_floor_ps rounds bound_ps} {
  set moved {}
  set shortfall [hold_shortfall $margin_ps]
  set ports [get_ports $patterns]
  set port_registers [dict create]
  foreach inst [port_flops $block $patterns] {
    dict set port_registers [$inst getName] 1
  }
  for {set round 0} {$round < $rounds} {incr round} {
    set leaves [dict create]
    foreach path_end [find_timing_paths -path_delay min -from $ports -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $margin_ps] {
      set iterm [hold_pin_iterm [$path_end pin]]
      if {$iterm eq "NULL" || [[$iterm getInst] isBlock]} {
        continue
      }
      set clock [[$iterm getInst] findITerm CLK]
      if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        continue
      }
      set driver [net_driver [$clock getNet]]
      if {$driver ne "NULL" && [single_input_cell [$driver getInst]]} {
        dict incr leaves [[$driver getInst] getName]
      }
    }
    set changed 0
    dict for {name count} $leaves {
      set pin [input_iterm [$block findInst $name]]
      set lower [$pin getNet]
      set driver [net_driver $lower]
      if {$driver eq "NULL" || ![single_input_cell [$driver getInst]]} {
        continue
      }
      set upper [[input_iterm [$driver getInst]] getNet]
      if {[llength [$upper getBTerms]] > 0} {
        continue
      }
      set worst [worst_slack -max]
      set total [total_negative_slack -max]
      $pin disconnect
      $pin connect $upper
      estimate_parasitics -placement
      set after [hold_shortfall $margin_ps]
      set mean [mean_clock_arrival clk SS]
      set earliest 0.0
      foreach iterm [[[output_iterm [$block findInst $name]] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[dict exists $port_registers [$inst getName]]} {
          set arrival [clock_arrival_at [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/CLK] SS]
          set earliest [expr {min($earliest, $arrival - $mean)}]
        }
      }
      if {$after >= $shortfall || [worst_slack -max] < min($setup_floor_ps, $worst)
          || [total_negative_slack -max] < $total || $earliest < -$bound_ps} {
        $pin disconnect
        $pin connect $lower
        estimate_parasitics -placement
        continue
      }
      lappend moved "$name ($count input endpoints) to [$upper getName]: hold shortfall\
        [format %.0f $shortfall] to [format %.0f $after] ps, worst setup [format %.1f [worst_slack -max]] ps,\
        earliest port register [format %.1f $earliest] ps from the mean"
      set shortfall $after
      incr changed
    }
    if {$changed == 0} {
      break
    }
  }
  return $moved
}
