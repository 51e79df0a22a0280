#!/usr/bin/env tclsh

if {[llength $argv] < 3} {
  puts stderr "usage: check_floorplan.tcl REV ENGINE_LAYOUT TOP_LAYOUT \[TOP_DEF\]"
  exit 2
}
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/common/plan.tcl

lassign $argv rev engine_layout top_layout top_def
if {$top_def eq ""} {
  set top_def $top_layout/placed.def
}
set engine_def $engine_layout/placed.def
set failures 0
set misses 0

# A miss listed in signoff/pending under floorplan.CHECK is printed and does
# not fail the run; a row under which nothing fails does.
set pending [dict create]
if {[file exists signoff/pending]} {
  set in [open signoff/pending]
  foreach line [split [read $in] "\n"] {
    if {[regexp {^floorplan\.(\S+)\s} "$line " -> check]} {
      dict set pending $check 0
    }
  }
  close $in
}

proc fail {check message} {
  global failures pending misses
  incr misses
  if {[dict exists $pending $check]} {
    puts "pending $check: $message"
    dict incr pending $check
    return
  }
  puts "FAIL $check: $message"
  incr failures
}

proc pass {check message} {
  puts "pass $check: $message"
}

proc unescape {name} {
  return [string map {\\ ""} $name]
}

# the parts of a DEF that the checks read
proc read_def {path} {
  set in [open $path]
  set text [read $in]
  close $in
  set def [dict create rows {} components {} pins {} nets {} special_layers {}]
  set section ""
  set statement ""
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {[regexp {^(COMPONENTS|PINS|NETS|SPECIALNETS)\s+\d+} $line -> name]} {
      set section $name
      continue
    }
    if {[regexp {^END (COMPONENTS|PINS|NETS|SPECIALNETS)} $line]} {
      set section ""
      continue
    }
    if {$section eq ""} {
      if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> dbu]} {
        dict set def dbu $dbu
      } elseif {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
        dict set def die [list $x0 $y0 $x1 $y1]
      } elseif {[regexp {^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)} $line -> x y orient nx ny sx sy]} {
        dict lappend def rows [list $x $y [expr {$x + $nx * $sx}] $orient]
      }
      continue
    }
    append statement " " $line
    if {![string match *\; $line]} {
      continue
    }
    set item [string trim $statement]
    set statement ""
    switch $section {
      COMPONENTS {
        if {[regexp {^- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)} $item -> name master x y orient]} {
          dict set def components [unescape $name] [list $master $x $y $orient]
        }
      }
      PINS {
        if {[regexp {^- (\S+) } $item -> name]
            && [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $item -> layer x0 y0 x1 y1]
            && [regexp {\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)} $item -> x y orient]} {
          set use SIGNAL
          regexp {\+ USE (\S+)} $item -> use
          dict set def pins [unescape $name] [list $layer [expr {$x + ($x0 + $x1) / 2}] [expr {$y + ($y0 + $y1) / 2}] $use]
        }
      }
      NETS {
        if {[regexp {^- (\S+) (.*)$} $item -> name rest]} {
          set members {}
          foreach {-> comp pin} [regexp -all -inline {\( (\S+) (\S+) \)} $rest] {
            lappend members [list [unescape $comp] [unescape $pin]]
          }
          dict set def nets [unescape $name] $members
        }
      }
      SPECIALNETS {
        foreach {-> layer} [regexp -all -inline {(?:ROUTED|NEW) (M\d+) \d+ (?:\+ SHAPE \S+ )?\( [^)]* \) \(} $item] {
          dict set def special_layers $layer 1
        }
      }
    }
  }
  return $def
}

proc lef_sizes {files} {
  set sizes [dict create]
  foreach file $files {
    set in [open $file]
    set macro ""
    while {[gets $in line] >= 0} {
      if {[regexp {^\s*MACRO (\S+)} $line -> macro]} {
        continue
      }
      if {$macro ne "" && [regexp {^\s*SIZE ([\d.]+) BY ([\d.]+)} $line -> w h]} {
        dict set sizes $macro [list $w $h]
        set macro ""
      }
    }
    close $in
  }
  return $sizes
}

proc layer_number {layer} {
  regexp {\d+} $layer number
  return $number
}

# box of a placed component from its LEF size and orientation
proc component_box {def sizes name} {
  lassign [dict get $def components $name] master x y orient
  set dbu [dict get $def dbu]
  lassign [dict get $sizes $master] w h
  set w [expr {round($w * $dbu)}]
  set h [expr {round($h * $dbu)}]
  if {$orient in {W E FW FE}} {
    lassign [list $h $w] w h
  }
  return [list $x $y [expr {$x + $w}] [expr {$y + $h}]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc grow {box margin} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

proc rows_box {def} {
  set box {}
  foreach row [dict get $def rows] {
    lassign $row x0 y x1
    if {$box eq ""} {
      set box [list $x0 $y $x1 $y]
    }
    lassign $box bx0 by0 bx1 by1
    set box [list [expr {min($bx0, $x0)}] [expr {min($by0, $y)}] [expr {max($bx1, $x1)}] [expr {max($by1, $y)}]]
  }
  return $box
}

proc pin_side {def name} {
  lassign [dict get $def die] x0 y0 x1 y1
  lassign [dict get $def pins $name] layer x y
  set tolerance [expr {[dict get $def dbu] / 5}]
  if {abs($x - $x0) <= $tolerance} { return west }
  if {abs($x - $x1) <= $tolerance} { return east }
  if {abs($y - $y0) <= $tolerance} { return south }
  if {abs($y - $y1) <= $tolerance} { return north }
  return inside
}

proc signal_pins {def} {
  set names {}
  dict for {name pin} [dict get $def pins] {
    if {[lindex $pin 3] ni {POWER GROUND}} {
      lappend names $name
    }
  }
  return $names
}

proc net_of {def comp pin} {
  global net_index
  set key "$comp $pin"
  if {[dict exists $net_index $key]} {
    return [dict get $net_index $key]
  }
  return ""
}

proc index_nets {def} {
  global net_index
  set net_index [dict create]
  dict for {net members} [dict get $def nets] {
    foreach member $members {
      dict set net_index [join $member " "] $net
    }
  }
}

# the port that feeds a clock pin through buffers, inverters and clock gates
proc clock_port {def comp} {
  set net [net_of $def $comp CLK]
  for {set depth 0} {$depth < 64 && $net ne ""} {incr depth} {
    set next ""
    foreach member [dict get $def nets $net] {
      lassign $member from pin
      if {$from eq "PIN"} {
        return $pin
      }
      if {$pin eq "GCLK"} {
        set next [net_of $def $from CLK]
      } elseif {$pin eq "Y" && [regexp {^(BUF|INV|CKINV|HB)} [lindex [dict get $def components $from] 0]]} {
        set next [net_of $def $from A]
      }
    }
    set net $next
  }
  return ""
}

# nets that a net reaches through buffers and inverters, itself first
proc buffered_nets {def net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach member [dict get $def nets [lindex $nets $index]] {
      lassign $member comp pin
      if {$comp ne "PIN" && $pin eq "A"
          && [regexp {^(BUF|INV|HB)} [lindex [dict get $def components $comp] 0]]} {
        set out [net_of $def $comp Y]
        if {$out ne "" && $out ni $nets} {
          lappend nets $out
        }
      }
    }
  }
  return $nets
}

# the registers of the chain from a scan input port, in order, and the port that ends it
proc trace_chain {def port} {
  set net [net_of $def PIN $port]
  set order {}
  while {$net ne "" && [llength $order] <= 100000} {
    set next ""
    foreach reached [buffered_nets $def $net] {
      foreach member [dict get $def nets $reached] {
        lassign $member comp pin
        if {$comp eq "PIN" && [string match scan_out* $pin]} {
          return [list $order $pin]
        }
        if {$pin eq "SI" && [string match SDFH* [lindex [dict get $def components $comp] 0]]} {
          lappend order $comp
          set next [net_of $def $comp QN]
        }
      }
    }
    set net $next
  }
  return [list $order ""]
}

# whether a port reaches a pin of an instance through buffers, either way
proc joined {def port inst pin} {
  set port_net [net_of $def PIN $port]
  set pin_net [net_of $def $inst $pin]
  if {$port_net eq "" || $pin_net eq ""} {
    return 0
  }
  return [expr {$pin_net in [buffered_nets $def $port_net] || $port_net in [buffered_nets $def $pin_net]}]
}

proc check_chains {def level plan_chains} {
  global chain_limit sync_first_register
  set flops {}
  dict for {name component} [dict get $def components] {
    if {[string match SDFH* [lindex $component 0]]} {
      lappend flops $name
    }
  }
  global misses
  set before $misses
  set seen [dict create]
  set count 0
  dict for {index clock} $plan_chains {
    set in "scan_in\[$index\]"
    set out "scan_out\[$index\]"
    lassign [trace_chain $def $in] order end
    set length [llength $order]
    incr count
    if {$end ne $out} {
      fail chains "$level chain $index from $in ends at '$end', not $out"
      continue
    }
    if {$length == 0 || $length > $chain_limit} {
      fail chains "$level chain $index holds $length registers (limit $chain_limit)"
    }
    set clocks {}
    foreach flop $order {
      dict set seen $flop 1
      lappend clocks [clock_port $def $flop]
    }
    set clocks [lsort -unique $clocks]
    if {$clocks ne $clock} {
      fail chains "$level chain $index runs on clocks {$clocks}, planned $clock"
    }
    if {[string match $sync_first_register [lindex $order end]]} {
      fail chains "$level chain $index ends on the synchronizer stage [lindex $order end]"
    }
    puts "  $level chain $index: $length registers on $clocks"
  }
  set missing [expr {[llength $flops] - [dict size $seen]}]
  if {$missing != 0} {
    fail chains "$level has $missing scan registers in no chain"
  }
  if {$misses == $before} {
    pass chains "$level: $count chains hold all [llength $flops] scan registers"
  }
}

proc scan_inputs {def} {
  set count 0
  foreach name [dict keys [dict get $def pins]] {
    if {[string match scan_in* $name]} {
      incr count
    }
  }
  return $count
}

proc check_layers {def level top_layer supply_layers} {
  set bad {}
  foreach name [signal_pins $def] {
    set layer [lindex [dict get $def pins $name] 0]
    if {[layer_number $layer] > [layer_number $top_layer]} {
      lappend bad "$name on $layer"
    }
  }
  if {[llength $bad] > 0} {
    fail layers "$level signal pins above $top_layer: [lrange $bad 0 4]"
  }
  set used [lsort -dictionary [dict keys [dict get $def special_layers]]]
  foreach layer $supply_layers {
    if {$layer ni $used} {
      fail layers "$level grid has no $layer straps (has $used)"
    }
  }
  foreach layer $used {
    if {[layer_number $layer] > [layer_number [lindex $supply_layers end]]} {
      fail layers "$level grid uses $layer above [lindex $supply_layers end]"
    }
  }
  if {[llength $bad] == 0} {
    pass layers "$level signal pins on M[layer_number $top_layer] or below, grid on $used"
  }
}

proc check_halo {def sizes level macros halo} {
  global row_height
  set margin [expr {round($halo * [dict get $def dbu]) - 1}]
  set bad 0
  foreach name $macros {
    set keepout [grow [component_box $def $sizes $name] $margin]
    foreach row [dict get $def rows] {
      lassign $row x0 y x1
      set height [expr {round($row_height * [dict get $def dbu])}]
      if {[overlaps $keepout [list $x0 $y $x1 [expr {$y + $height}]]]} {
        incr bad
        fail halo "$level row at y [expr {$y / 1000.0}] lies within $halo um of $name"
        break
      }
    }
  }
  if {$bad == 0} {
    pass halo "$level: no row within $halo um of [llength $macros] macros"
  }
}

set orient_names {R0 N R180 S MX FS MY FN}
set sync_first_register {*.first$*}
set platform $::env(FLOW_HOME)/platforms/asap7/lef
set sizes [lef_sizes [concat [glob $platform/fakeram*.lef $platform/fakeregfile*.lef] \
  [glob -nocomplain $engine_layout/rast_engine.lef]]]

source $engine_layout/geometry.tcl
set size [dict get $geometry $rev]
set first [dict get $geometry a]

# engine
if {[file exists $engine_def]} {
  set def [read_def $engine_def]
  index_nets $def
  set dbu [dict get $def dbu]
  lassign [dict get $def die] die_x0 die_y0 die_x1 die_y1
  set core [rows_box $def]
  lassign $core core_x0 core_y0 core_x1 core_y1
  set core_y1 [expr {$core_y1 + round($row_height * $dbu)}]
  set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) / double($dbu * $dbu)}]
  set logic [expr {[dict get $geometry cell_area] + [dict get $geometry macro_area]}]
  set utilization [expr {$logic / $core_area}]
  set target $engine_utilization($rev)
  set low [expr {$rev eq "a" ? $target - 0.01 : 0.0}]
  if {$utilization > $target || $utilization < $low} {
    fail utilization "engine starting utilization [format %.3f $utilization] outside [format %.2f $low] to $target"
  } else {
    pass utilization "engine starting utilization [format %.3f $utilization] (core [format %.1f $core_area] um2, cells and macros [format %.1f $logic] um2)"
  }

  set planned_b [dict get $geometry b utilization]
  if {$planned_b > $engine_utilization(b)} {
    fail utilization "revision b engine starting utilization $planned_b over $engine_utilization(b)"
  } else {
    pass utilization "revision b engine starting utilization $planned_b as planned (at most $engine_utilization(b))"
  }

  set macros {}
  dict for {name component} [dict get $def components] {
    if {[string match $engine_macro_master [lindex $component 0]]} {
      lappend macros $name
    }
  }
  check_halo $def $sizes engine $macros $engine_macro_halo
  set by_x {}
  foreach name $macros {
    lappend by_x [list [lindex [component_box $def $sizes $name] 0] $name]
  }
  set expected N
  foreach item [lsort -integer -index 0 $by_x] {
    set name [lindex $item 1]
    set orient [lindex [dict get $def components $name] 3]
    lassign [component_box $def $sizes $name] x0 y0 x1 y1
    if {$orient ne $expected} {
      fail orientation "engine macro $name is $orient, planned $expected (pins toward its lane)"
    }
    if {$y1 != $core_y1} {
      fail orientation "engine macro $name is not flush with the north edge of the core"
    }
    set expected [expr {$expected eq "N" ? "FN" : "N"}]
  }
  pass orientation "engine: [llength $macros] macros checked in back-to-back pairs"

  set off 0
  foreach name [signal_pins $def] {
    if {[pin_side $def $name] ne "south"} {
      fail pins "engine pin $name is on the [pin_side $def $name] edge, not south"
      incr off
    }
  }
  set clock_x [lindex [dict get $def pins clk] 1]
  if {abs($clock_x - ($die_x0 + $die_x1) / 2) > $dbu} {
    fail pins "engine clock pin at x [expr {$clock_x / double($dbu)}] is not at the middle of the pin edge"
  }
  set drain_x {}
  foreach name [signal_pins $def] {
    if {[string match drn_* $name]} {
      lappend drain_x [lindex [dict get $def pins $name] 1]
    }
  }
  set drain_x [lsort -integer $drain_x]
  set spread [expr {([lindex $drain_x end] - [lindex $drain_x 0]) / double($die_x1 - $die_x0)}]
  if {$spread < 0.9} {
    fail pins "engine drain pins span [format %.0f [expr {100 * $spread}]]% of the pin edge"
  }
  if {$off == 0} {
    pass pins "engine: all signal pins south, clock at the middle, drain pins over [format %.0f [expr {100 * $spread}]]% of the edge"
  }

  set engine_chains [scan_inputs $def]
  set plan_chains [dict create]
  for {set index 0} {$index < $engine_chains} {incr index} {
    dict set plan_chains $index clk
  }
  check_chains $def engine $plan_chains
  check_layers $def engine [lindex $engine_layers 1] {M1 M2 M5 M6}
  set supply [dict get $def pins VDD]
  if {[lindex $supply 0] ne $engine_supply_pin_layer} {
    fail layers "engine supply pins on [lindex $supply 0], planned $engine_supply_pin_layer"
  }
} else {
  fail engine "no placed engine at $engine_def"
}

# top level
if {[file exists $top_def]} {
  set def [read_def $top_def]
  index_nets $def
  set dbu [dict get $def dbu]
  lassign [dict get $def die] die_x0 die_y0 die_x1 die_y1
  set width [expr {($die_x1 - $die_x0) / double($dbu)}]
  set height [expr {($die_y1 - $die_y0) / double($dbu)}]
  if {abs($width - [dict get $size die_w]) > 0.001 || abs($height - [dict get $size die_h]) > 0.001} {
    fail outline "die $width x $height um, planned [dict get $size die_w] x [dict get $size die_h]"
  } elseif {$rev eq "a" && abs($width - 2 * $height) > 0.001} {
    fail outline "die $width x $height um is not 2:1"
  } else {
    pass outline "die $width x $height um"
  }

  # rows stand back from the die edges
  set rows [rows_box $def]
  if {$rows eq ""} {
    set rows [list $die_x0 $die_y0 $die_x1 [expr {$die_y1 - round($row_height * $dbu)}]]
    fail setback "top level has no rows"
  }
  lassign $rows row_x0 row_y0 row_x1 row_y1
  set row_y1 [expr {$row_y1 + round($row_height * $dbu)}]
  set setback_x [expr {round($top_setback_sites * $site_width * $dbu)}]
  set setback_y [expr {round($top_setback_rows * $row_height * $dbu)}]
  set gaps [list [expr {$row_x0 - $die_x0}] [expr {$row_y0 - $die_y0}] [expr {$die_x1 - $row_x1}] [expr {$die_y1 - $row_y1}]]
  set shown [lmap gap $gaps {format %.3f [expr {double($gap) / $dbu}]}]
  if {[lindex $gaps 0] < $setback_x || [lindex $gaps 2] < $setback_x
      || [lindex $gaps 1] < $setback_y || [lindex $gaps 3] < $setback_y} {
    fail setback "top rows stand $shown um inside the west, south, east and north die edges, planned\
      [format %.3f [expr {double($setback_x) / $dbu}]] and [format %.3f [expr {double($setback_y) / $dbu}]] um"
  } else {
    pass setback "top rows stand $shown um inside the west, south, east and north die edges"
  }

  set off 0
  foreach name [signal_pins $def] {
    set side [pin_side $def $name]
    set planned ""
    foreach {edge patterns} $pin_sides {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set planned $edge
        }
      }
    }
    if {$side eq "east"} {
      fail pins "top pin $name is on the east edge, which has no pins"
      incr off
    } elseif {$side ne $planned} {
      fail pins "top pin $name is on the $side edge, planned $planned"
      incr off
    }
  }
  foreach name {clk rst_n} {
    if {[dict exists $def pins $name] && [lindex [dict get $def pins $name] 1] > 10 * $dbu} {
      fail pins "top pin $name is not at the southwest corner"
      incr off
    }
  }
  set middle [expr {([dict get $first vchannel_x] + [dict get $first channel_w] / 2) * $dbu}]
  foreach name [signal_pins $def] {
    if {[string match px_* $name]
        && abs([lindex [dict get $def pins $name] 1] - $middle) > ($px_span / 2 + 1) * $dbu} {
      fail pins "top pin $name lies outside $px_span um about the vertical channel"
      incr off
    }
  }
  # revision b is held to revision a's placed pins, which must exist
  set other $top_layout/../a/placed.def
  if {$rev eq "b" && ![file exists $other]} {
    fail pins "no placed revision a at $other to compare revision b's pins with"
    incr off
  } elseif {$rev eq "b"} {
    set reference [read_def $other]
    set north_order {}
    set reference_order {}
    foreach name [signal_pins $def] {
      set side [pin_side $def $name]
      lassign [dict get $def pins $name] layer x y
      lassign [dict get $reference pins $name] ref_layer ref_x ref_y
      if {$side eq "north"} {
        lappend north_order [list $x $name]
        lappend reference_order [list $ref_x $name]
      } elseif {$x != $ref_x || $y != $ref_y || $layer ne $ref_layer} {
        fail pins "top pin $name moved from revision a"
        incr off
      }
    }
    if {[lsort -integer -index 0 $north_order] ne [lsort -integer -index 0 $reference_order]} {
      fail pins "north pins changed their order from revision a"
      incr off
    }
  }
  if {$off == 0} {
    pass pins "top: [llength [signal_pins $def]] pins on their planned edges, none east"
  }

  if {[dict exists $def components u_engine0]} {
    set engines {}
    foreach {name orient} $engine_orientation {
      lappend engines $name
      set placed [lindex [dict get $def components $name] 3]
      if {$placed ne [dict get $orient_names $orient]} {
        fail orientation "$name is $placed, planned $orient"
      }
    }
    lassign [component_box $def $sizes u_engine0] x0 y0 x1 y1
    lassign [component_box $def $sizes u_engine1] ex0 ey0 ex1 ey1
    lassign [component_box $def $sizes u_engine2] nx0 ny0 nx1 ny1
    if {($ex0 - $x1) > 10 * $dbu || ($ny0 - $y1) > 10 * $dbu} {
      fail outline "channels are [expr {($ex0 - $x1) / double($dbu)}] and [expr {($ny0 - $y1) / double($dbu)}] um, over 10 um"
    }
    set memories {}
    foreach {name component} [dict get $def components] {
      if {[string match fakeram* [lindex $component 0]]} {
        lappend memories $name
        set orient [lindex $component 3]
        set expected N
        if {[lindex $component 0] eq $parambuf_master && [lindex [component_box $def $sizes $name] 0] < [dict get $size hub_w] * $dbu / 3} {
          set expected FN
        }
        if {$orient ne $expected} {
          fail orientation "$name is $orient, planned $expected (pins toward the spine)"
        }
      }
    }
    pass orientation "top: engines and [llength $memories] memories checked"
    check_halo $def $sizes top [concat $engines $memories] $top_macro_halo

    set plan_chains [dict create]
    set own [expr {[llength $engines] * $engine_chains}]
    set total [scan_inputs $def]
    for {set index $own} {$index < $total} {incr index} {
      dict set plan_chains $index [expr {$index in $hclk_chain_ports ? "hclk" : "clk"}]
    }
    check_chains $def top $plan_chains
    foreach name $engines {
      regexp {[0-9]+$} $name number
      for {set index 0} {$index < $engine_chains} {incr index} {
        set port [expr {$number * $engine_chains + $index}]
        foreach direction {in out} {
          if {![joined $def "scan_$direction\[$port\]" $name "scan_$direction\[$index\]"]} {
            fail chains "top port scan_$direction\[$port\] is not joined to $name scan_$direction\[$index\]"
          }
        }
      }
    }
    check_layers $def top [lindex $top_layers 1] {M1 M2 M5 M6 M7 M8 M9}
  } else {
    fail outline "no engines placed in $top_def"
  }
} else {
  fail top "no placed top level at $top_def"
}

dict for {check count} $pending {
  if {$count == 0} {
    puts "FAIL pending: the row floorplan.$check in signoff/pending covers nothing"
    incr failures
  }
}
if {$failures > 0} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: all passed"
