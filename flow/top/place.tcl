source [file dirname [info script]]/../common/stage.tcl

read_db $results/stitch.odb
read_kit_libs [list $::env(ENGINE_RESULTS)/rast_engine_[kit_corner].lib]
kit_setup
read_constraints $::env(SDC)
set block [ord::get_db_block]

# A pin over an engine reaches the rest only on M7, which runs north-south,
# so it gets a buffer in the horizontal channel straight below it; a repair
# buffer would land at the nearest row, east or west along the die's edge.
proc buffer_pins_over_engines {block y} {
  global over_engine_pin_layer engine_output_buffer
  set master [[ord::get_db] findMaster $engine_output_buffer]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [pin_layer $bterm] ne $over_engine_pin_layer || [llength [$net getITerms]] == 0} {
      continue
    }
    set name [string map {[ _ ] {}} [$bterm getName]]
    set buffer [odb::dbInst_create $block $master pin_buffer_$name]
    set inner [odb::dbNet_create $block pin_buffer_net_$name]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    if {[$bterm getIoType] eq "INPUT"} {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    } else {
      [$buffer findITerm A] connect $inner
      [$buffer findITerm Y] connect $net
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    incr count
  }
  global_connect
  return $count
}

# Each drain output of an engine reaches its skid registers through a buffer
# among them in the channel. The wire over the engine, which takes no repair,
# then ends on one input with a sharp edge, and hold repair, which the skid
# slots' gated clocks need, can pad the buffer's own net.
proc buffer_drain_outputs {block master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set count 0
  foreach engine [lsort [dict keys $::engine_orientation]] {
    foreach iterm [[$block findInst $engine] getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {![string match drn_* $pin] || ![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      set loads {}
      foreach load [$net getITerms] {
        if {$load ne $iterm} {
          lappend loads $load
        }
      }
      if {[llength $loads] == 0} {
        continue
      }
      set name [string map {[ _ ] {}} ${engine}_$pin]
      $net setDoNotTouch 0
      set buffer [odb::dbInst_create $block $master drain_buffer_$name]
      set inner [odb::dbNet_create $block drain_buffer_net_$name]
      set x 0
      set y 0
      foreach load $loads {
        lassign [$load getAvgXY] found load_x load_y
        set x [expr {$x + $load_x}]
        set y [expr {$y + $load_y}]
        $load disconnect
        $load connect $inner
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
      $buffer setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
      $buffer setPlacementStatus PLACED
      incr count
    }
  }
  global_connect
  return $count
}

# Each skid's head register in the channel reaches its merge in the strip
# over the southern engine, where no cell can stand. A buffer beside the
# register drives that wire, which takes no repair, and a buffer among the
# merge's cells in the strip receives it; the register's loads in the
# channel, its scan successor, stay on its own net. Driven by the register
# itself, up to 38 of the wires missed the slew limit after routing.
proc buffer_skid_heads {block launch_name landing_name below_y} {
  set launch_master [[ord::get_db] findMaster $launch_name]
  set landing_master [[ord::get_db] findMaster $landing_name]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set count 0
  foreach inst [$block getInsts] {
    set inst_name [string map {\\ {}} [$inst getName]]
    if {![regexp {^u_pixwr\.g_skid\[([0-9])\]\.u_skid\.head\[([0-9]+)\]} $inst_name -> unit bit]} {
      continue
    }
    set output [$inst findITerm QN]
    set net [$output getNet]
    $net setDoNotTouch 0
    set far {}
    set x 0
    set y 0
    foreach load [$net getITerms] {
      lassign [$load getAvgXY] found load_x load_y
      if {$load ne $output && $load_y < $below_y * $dbu} {
        lappend far $load
        set x [expr {$x + $load_x}]
        set y [expr {$y + $load_y}]
      }
    }
    if {[llength $far] == 0} {
      continue
    }
    set name skid${unit}_head$bit
    set launch [odb::dbInst_create $block $launch_master skid_launch_$name]
    set landing [odb::dbInst_create $block $landing_master skid_landing_$name]
    set wire [odb::dbNet_create $block skid_wire_$name]
    set inner [odb::dbNet_create $block skid_landing_net_$name]
    foreach load $far {
      $load disconnect
      $load connect $inner
    }
    [$launch findITerm A] connect $net
    [$launch findITerm Y] connect $wire
    [$landing findITerm A] connect $wire
    [$landing findITerm Y] connect $inner
    lassign [$output getAvgXY] found out_x out_y
    $launch setLocation $out_x $out_y
    $launch setPlacementStatus PLACED
    $landing setLocation [expr {$x / [llength $far]}] [expr {$y / [llength $far]}]
    $landing setPlacementStatus PLACED
    incr count
  }
  global_connect
  return $count
}

# The strip's regions have placed their cells. Kept, they would push the new
# buffers below and the placement repair's out of the strip's slices.
puts "placement regions dropped: [drop_regions $block]"
puts "drain outputs buffered among their skids: [buffer_drain_outputs $block HB4xp67_ASAP7_75t_L]"

source $::env(ENGINE_RESULTS)/geometry.tcl
set size [dict get $geometry $rev]
puts "skid heads buffered over the southern engines: [buffer_skid_heads $block BUFx4f_ASAP7_75t_L\
  BUFx2_ASAP7_75t_L [dict get $size channel_y]]"
set channel_middle [expr {[dict get $size channel_y] + [dict get $size channel_h] / 2}]
puts "pins over the engines buffered in the channel: [buffer_pins_over_engines $block $channel_middle]"

set_routing_layers -signal M2-[lindex $top_layers 1] -clock M4-[lindex $top_layers 1]
nets_over_engines
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement
check_supplies $block

estimate_parasitics -placement
report_stage placed
save_stage placed 1
write_verilog $results/placed.v
