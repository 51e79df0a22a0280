# Constraints are read with their messages kept, and one that matches nothing
# stops the flow.
proc read_constraints {sdc} {
  with_output_to_variable messages {
    read_sdc $sdc
  }
  puts -nonewline $messages
  set faults {}
  foreach line [split $messages "\n"] {
    if {[regexp {not found|does nothing|matches nothing|is empty} $line]} {
      lappend faults $line
    }
  }
  if {[llength $faults] > 0} {
    error "constraints that match nothing in $sdc:\n[join $faults \n]"
  }
}

# An endpoint that the timer reports unconstrained but that a path exception
# such as set_max_delay times, as at a reset synchronizer, is taken as
# constrained, as sign-off takes it.
proc check_constrained {} {
  with_output_to_variable report {
    check_setup -verbose -unconstrained_endpoints
  }
  set open {}
  foreach line [split $report "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> pin]} {
      continue
    }
    set pins [get_pins -quiet [string map {\[ \\[ \] \\]} $pin]]
    if {[llength $pins] == 0 || [llength [find_timing_paths -to $pins -path_delay max]] == 0} {
      lappend open $pin
    }
  }
  if {[llength $open] > 0} {
    error "[llength $open] unconstrained endpoints, such as:\n[join [lrange $open 0 19] \n]"
  }
  puts "constrained: every endpoint is timed"
}

proc check_macros {block} {
  set die [$block getDieArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      lappend faults "$name is not placed"
      continue
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend faults "$name lies outside the die"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
          && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $faults] > 0} {
    error "illegal macros:\n[join $faults \n]"
  }
}

# Every supply pin on a net, and each net's grid joined up; before the cells
# are legal only the grid itself is judged. A level without supply pins is fed
# at points on its top straps, which the grid check does not take.
proc check_supplies {block {legal 1}} {
  set options {}
  if {[llength [[$block findNet VDD] getBTerms]] == 0} {
    lappend options -dont_require_terminals
  }
  set faults {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $faults] > 0} {
    error "[llength $faults] unconnected supply pins, such as [lrange $faults 0 4]"
  }
  if {!$legal} {
    lappend options -floorplanning
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$options
  }
}

proc without_driving_cells {sdc copy} {
  set in [open $sdc]
  set text [read $in]
  close $in
  regsub -all {\\\n} $text { } text
  set out [open $copy w]
  puts $out "# written by the flow from $sdc without its driving cells"
  foreach line [split $text "\n"] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
      puts $out $line
    }
  }
  close $out
}

