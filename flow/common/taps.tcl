proc covering_end {taps point reach low high} {
  set end ""
  foreach x $taps {
    if {$x < $low || $x > $high} {
      continue
    }
    if {abs($x - $point) <= $reach && ($end eq "" || $x + $reach > $end)} {
      set end [expr {$x + $reach}]
    }
  }
  return $end
}

# Taps for the row pieces that the stock step leaves bare, such as channel
# rows beside macros. A tap serves both wells of its row, and each well is
# shared with the neighbouring row, so every point of a row needs a tap within
# the distance in its own row or the row above, and in its own row or the row
# below. A macro cuts the wells, so only taps over the same stretch of row
# count.
proc fill_taps {block master_name distance} {
  set master [find_master $master_name]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set reach [expr {int($distance * $dbu)}]
  set width [$master getWidth]
  set half [expr {$width / 2}]

  set taps [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      set box [$inst getBBox]
      dict lappend taps [$box yMin] [expr {[$box xMin] + $half}]
    }
  }

  set added 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set pitch [$box dy]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set site [[$row getSite] getWidth]
    if {$x1 - $x0 < $width} {
      continue
    }
    foreach key [list $y [expr {$y + $pitch}] [expr {$y - $pitch}]] {
      if {![dict exists $taps $key]} {
        dict set taps $key {}
      }
    }

    set point $x0
    while {$point < $x1} {
      set own [dict get $taps $y]
      set upper [covering_end [concat $own [dict get $taps [expr {$y + $pitch}]]] $point $reach $x0 $x1]
      set lower [covering_end [concat $own [dict get $taps [expr {$y - $pitch}]]] $point $reach $x0 $x1]
      if {$upper ne "" && $lower ne ""} {
        set point [expr {min($upper, $lower) + 1}]
        continue
      }
      set x [expr {min($point + $reach - $half, $x1 - $width)}]
      set x [expr {$x0 + (($x - $x0) / $site) * $site}]
      set inst [odb::dbInst_create $block $master "TAP_ROW_[incr added]"]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      dict lappend taps $y [expr {$x + $half}]
    }
  }
  return $added
}
