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

# Nets that cross an engine, over which no buffer can stand, run there on M7
# and are left whole by repairs: the skids' heads on their way over a south
# engine to the strip, and the nets between the top level's pins over the
# engines and their buffers in the horizontal channel. The engines' drain
# outputs, which reach their skids in the channel, are kept whole too.
proc nets_over_engines {} {
  global engine_orientation over_engine_pin_layer
  set nets {}
  foreach engine [dict keys $engine_orientation] {
    foreach pin [get_pins -quiet $engine/drn_*] {
      lappend nets [get_nets -of_objects $pin]
    }
  }
  # a skid's head register in the channel drives its merge in the strip, over
  # the southern engine, until the placement buffers that wire; one that ends
  # a chain at a port keeps its net open to the port's buffer
  foreach net [[ord::get_db_block] getNets] {
    if {[string match skid_wire_* [$net getName]]} {
      lappend nets [get_nets [$net getName]]
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match {u_pixwr.g_skid*.u_skid.head\[*} [string map {\\ {}} [$inst getName]]]} {
      continue
    }
    set net [[$inst findITerm QN] getNet]
    set launched 0
    foreach iterm [$net getITerms] {
      if {[string match skid_launch_* [[$iterm getInst] getName]]} {
        set launched 1
      }
    }
    if {!$launched && [llength [$net getBTerms]] == 0} {
      lappend nets [get_nets [string map {[ \\[ ] \\]} [$net getName]]]
    }
  }
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [pin_layer $bterm] ne $over_engine_pin_layer} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[string match pin_buffer_* [[$iterm getInst] getName]]} {
        lappend nets [get_nets -of_objects [get_ports [string map {[ \\[ ] \\]} [$bterm getName]]]]
      }
    }
  }
  set_dont_touch $nets
  return [llength $nets]
}

# The scan stitch and the placement's buffers take the skids' head nets
# again after global placement.
proc release_skid_heads {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {[string match {u_pixwr.g_skid*.u_skid.head\[*} [string map {\\ {}} [$inst getName]]]} {
      [[$inst findITerm QN] getNet] setDoNotTouch 0
      incr count
    }
  }
  return $count
}

proc pin_layer {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [[$box getTechLayer] getName]
    }
  }
  return ""
}

# The tracks of a horizontal layer are shifted so that the pins of the given
# macros lie on them. A macro placed exactly where the plan wants it, such as
# flush with a core edge, otherwise leaves its pins between tracks, where the
# router finds no way in.
proc align_tracks_to_pins {block layer_name insts} {
  set tech_layer [[ord::get_db_tech] findLayer $layer_name]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set grid [$block findTrackGrid $tech_layer]
  lassign [$grid getGridPatternX 0] x_origin x_count x_step
  lassign [$grid getGridPatternY 0] y_origin y_count y_step
  set phases {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne $tech_layer} {
            continue
          }
          lassign [$iterm getAvgXY] found x y
          lappend phases [expr {$y % $y_step}]
        }
      }
    }
  }
  set phases [lsort -unique -integer $phases]
  if {[llength $phases] != 1} {
    error "pins of the macros on $layer_name lie at [llength $phases] phases of its track pitch: $phases"
  }
  odb::dbTrackGrid_destroy $grid
  make_tracks $layer_name -x_offset [expr {double($x_origin) / $dbu}] -x_pitch [expr {double($x_step) / $dbu}] \
    -y_offset [expr {double([lindex $phases 0]) / $dbu}] -y_pitch [expr {double($y_step) / $dbu}]
  return [expr {double([lindex $phases 0]) / $dbu}]
}

# 1 when no track of the layer crosses a signal pin of the instances
proc pins_clear_of_tracks {insts layer_name} {
  set tech_layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $tech_layer]
  set vertical [expr {[$tech_layer getDirection] eq "VERTICAL"}]
  if {$vertical} {
    lassign [$grid getGridPatternX 0] origin count pitch
  } else {
    lassign [$grid getGridPatternY 0] origin count pitch
  }
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set box [$iterm getBBox]
      if {$vertical} {
        set low [$box xMin]
        set high [$box xMax]
      } else {
        set low [$box yMin]
        set high [$box yMax]
      }
      set first [expr {$origin + int(ceil(double($low - $origin) / $pitch)) * $pitch}]
      if {$first <= $high} {
        return 0
      }
    }
  }
  return 1
}

# The move across a layer's tracks, from 0 up to one pitch in database units,
# that brings the signal pins of a macro on that layer onto the tracks; the
# pitch comes second.
proc pins_track_shift {inst layer_name} {
  set tech_layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $tech_layer]
  set vertical [expr {[$tech_layer getDirection] eq "VERTICAL"}]
  if {$vertical} {
    lassign [$grid getGridPatternX 0] origin count pitch
  } else {
    lassign [$grid getGridPatternY 0] origin count pitch
  }
  set shifts {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $tech_layer} {
          lassign [$iterm getAvgXY] found x y
          set along [expr {$vertical ? $x : $y}]
          lappend shifts [expr {($origin - $along) % $pitch}]
        }
      }
    }
  }
  set shifts [lsort -unique -integer $shifts]
  if {[llength $shifts] != 1} {
    error "pins of [$inst getName] on $layer_name lie at [llength $shifts] phases of its track pitch"
  }
  return [list [lindex $shifts 0] $pitch]
}

proc move_macro {inst dx dy} {
  set status [$inst getPlacementStatus]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
  $inst setPlacementStatus $status
}

# Moves a memory east or west by the least whole nanometres after which no
# track of the layer crosses its edge pins. A via from M5 into such a pin
# brings M4 within the spacing of the memory's own M4 rails, which end 48 nm
# inside its edge, and the router leaves faults there.
proc clear_pins_of_tracks {inst layer_name} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set nm [expr {$dbu / 1000}]
  for {set step 0} {$step < 100} {incr step} {
    set dx [expr {($step % 2 ? -1 : 1) * (($step + 1) / 2) * $nm}]
    move_macro $inst $dx 0
    if {[pins_clear_of_tracks [list $inst] $layer_name]} {
      return $dx
    }
    move_macro $inst [expr {-$dx}] 0
  }
  error "no place near [$inst getName] keeps its pins off the $layer_name tracks"
}
