proc snap_track {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

proc layer_track {layer} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [[ord::get_db_block] findTrackGrid $tech_layer]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  if {[$tech_layer getDirection] eq "VERTICAL"} {
    set origins [$grid getGridPatternX 0]
  } else {
    set origins [$grid getGridPatternY 0]
  }
  lassign $origins origin count step
  return [list [expr {double($origin) / $dbu}] [expr {double($step) / $dbu}]]
}

proc ports_matching {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Merge lists so that the members of each are spread evenly through the
# result; a member may be a group of names that stay together.
proc interleave {lists} {
  set keyed {}
  foreach names $lists {
    set count [llength $names]
    set index 0
    foreach name $names {
      lappend keyed [list [expr {($index + 0.5) / $count}] $name]
      incr index
    }
  }
  set merged {}
  foreach item [lsort -real -index 0 $keyed] {
    lappend merged {*}[lindex $item 1]
  }
  return $merged
}

# Pins along one edge from low to high, at an even pitch; the coordinate across
# the edge is fixed. A pin that would fall within a keep-out interval along
# the edge moves past it.
proc place_edge_pins {names layer edge low high across {keepouts {}}} {
  lassign [layer_track $layer] offset pitch
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {($high - $low) / $count}]
  set last -1e9
  set index 0
  foreach name $names {
    set along [snap_track [expr {$low + ($index + 0.5) * $step}] $offset $pitch]
    if {$along <= $last} {
      set along [expr {$last + $pitch}]
    }
    foreach keepout $keepouts {
      lassign $keepout from to
      if {$along > $from && $along < $to} {
        set along [snap_track [expr {$to + $pitch}] $offset $pitch]
      }
    }
    set last $along
    if {$edge in {north south}} {
      place_pin -pin_name $name -layer $layer -location [list $along $across] -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer $layer -location [list $across $along] -force_to_die_boundary
    }
    incr index
  }
}

# intervals along an edge covered by straps of the given pattern, with a
# margin of one strap spacing
proc strap_keepouts {pattern low high} {
  set width [dict get $pattern width]
  set spacing [dict get $pattern spacing]
  set pitch [dict get $pattern pitch]
  set intervals {}
  for {set x [dict get $pattern offset]} {$x < $high} {set x [expr {$x + $pitch}]} {
    set from [expr {$x - $spacing}]
    set to [expr {$x + 2 * $width + 2 * $spacing}]
    if {$to > $low} {
      lappend intervals [list $from $to]
    }
  }
  return $intervals
}

# The engines' drain beats cross a south engine on their way to the strip,
# over which no buffer can stand; their nets run on M7 there, from the
# engine's strong output buffer, and repairs leave them whole.
proc drain_nets_over_engines {} {
  global engine_orientation
  set nets {}
  foreach engine [dict keys $engine_orientation] {
    foreach pin [get_pins -quiet $engine/drn_*] {
      lappend nets [get_nets -of_objects $pin]
    }
  }
  set_dont_touch $nets
  return [llength $nets]
}
