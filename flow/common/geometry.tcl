proc um {value} {
  return [format %.3f $value]
}

proc master_area {master} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no LEF master $name"
  }
  return $master
}

# cell area of the block as it will be after the scan swap, and its macro area
proc logic_area {block} {
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macros [expr {$macros + [master_area $master]}]
      continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
      set master [find_master $twin]
    }
    set cells [expr {$cells + [master_area $master]}]
  }
  return [list $cells $macros]
}

# Sizes of both revisions. The engine core is sized from its area, and the
# die from the 2:1 outline, so that the hub takes what the engines leave. The
# quadratic solves W = 2H for the engine core height.
proc plan_geometry {cell_area macro_area} {
  global row_height site_width engine_utilization engine_margin_rows engine_margin_sites
  global hub_width hub_cut strip_rows channel_rows channel_sites north_cut_share

  set logic [expr {$cell_area + $macro_area}]
  set core_area [expr {$logic / $engine_utilization(a)}]
  set strip [expr {$strip_rows * $row_height}]
  set channel_h [expr {$channel_rows * $row_height}]
  set channel_w [expr {$channel_sites * $site_width}]
  set margin_y [expr {$engine_margin_rows * $row_height}]
  set margin_x [expr {$engine_margin_sites * $site_width}]
  set b [expr {2 * $strip + 8 * $margin_y + 2 * $channel_h - $hub_width - 4 * $margin_x - $channel_w}]
  set height [expr {(-$b + sqrt($b * $b + 32.0 * $core_area)) / 8.0}]

  set core_rows [expr {int(round($height / $row_height))}]
  set core_sites [expr {int(ceil($core_area / ($core_rows * $row_height) / $site_width))}]
  set engine_rows [expr {$core_rows + 2 * $engine_margin_rows}]
  set engine_sites [expr {$core_sites + 2 * $engine_margin_sites}]
  set die_rows [expr {$strip_rows + 2 * $engine_rows + $channel_rows}]
  set die_sites [expr {2 * int(round($die_rows * $row_height / $site_width))}]
  set hub_sites [expr {$die_sites - 2 * $engine_sites - $channel_sites}]

  set cut_rows [expr {2 * int(ceil($north_cut_share * $die_rows / 2.0))}]
  set widen_sites [expr {int(ceil($hub_cut / $site_width / 2.0))}]

  set geometry [dict create cell_area [um $cell_area] macro_area [um $macro_area]]
  foreach rev {a b} {
    if {$rev eq "b"} {
      incr core_rows [expr {-$cut_rows / 2}]
      incr engine_rows [expr {-$cut_rows / 2}]
      incr die_rows [expr {-$cut_rows}]
      incr core_sites $widen_sites
      incr engine_sites $widen_sites
      incr hub_sites [expr {-2 * $widen_sites}]
    }
    set core_w [expr {$core_sites * $site_width}]
    set core_h [expr {$core_rows * $row_height}]
    set engine_w [expr {$engine_sites * $site_width}]
    set engine_h [expr {$engine_rows * $row_height}]
    set hub [expr {$hub_sites * $site_width}]
    dict set geometry $rev [dict create \
      engine_core_w [um $core_w] engine_core_h [um $core_h] \
      engine_w [um $engine_w] engine_h [um $engine_h] \
      engine_margin_x [um $margin_x] engine_margin_y [um $margin_y] \
      utilization [format %.4f [expr {$logic / ($core_w * $core_h)}]] \
      die_w [um [expr {$die_sites * $site_width}]] die_h [um [expr {$die_rows * $row_height}]] \
      hub_w [um $hub] strip_h [um $strip] channel_h [um $channel_h] channel_w [um $channel_w] \
      channel_y [um [expr {$strip + $engine_h}]] vchannel_x [um [expr {$hub + $engine_w}]]]
  }

  set util_b [dict get $geometry b utilization]
  if {$util_b > $engine_utilization(b)} {
    error "revision b engine utilization $util_b is over $engine_utilization(b)"
  }
  return $geometry
}

proc write_geometry {geometry file} {
  set out [open $file w]
  puts $out "# written by the engine floorplan"
  puts $out [list set geometry $geometry]
  close $out
}
