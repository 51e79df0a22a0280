source [file dirname [info script]]/../common/stage.tcl

# pixel writer: each column's skids in slices of bits in the horizontal
# channel next to the drain pins of their bits, its first merge in slices of
# the south strip below them; the final stage, the skids' and merges' control
# and the last-beat bit, which that control reads, at the foot of the
# vertical channel
set strip_slices 12
set strip_regions {
  middle {u_pixwr.*}
}
set strip_ports {middle {px_*}}
set strip_middle 50.0
set channel_mouth 16.0
set skid_control_width 20.0
set added_pin_margin 0.5

set engine_results $::env(ENGINE_RESULTS)
source $engine_results/geometry.tcl
set size [dict get $geometry $rev]
set first [dict get $geometry a]
puts "top sizes, revision $rev: $size"

suppress_message PPL 70
read_kit_lefs [list $parambuf_master $tilelist_master] [list $engine_results/rast_engine.lef]
read_kit_libs [list $engine_results/rast_engine_SS.lib]
kit_macro_libs [list $parambuf_master $tilelist_master]
read_verilog $::env(NETLIST)
link_design scrubbird_rast
kit_setup
set block [ord::get_db_block]

proc instances_of {block pattern} {
  set names {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc macro_size {block name} {
  set master [[$block findInst $name] getMaster]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# The macro placer keeps macros inside the core, and the engines and hub
# memories reach the die edges, beyond the core's set-back.
proc place_fixed {name x y orient} {
  set inst [[ord::get_db_block] findInst $name]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[$box xMin] != $x || [$box yMin] != $y} {
    error "$name lies at [$box xMin] [$box yMin], not at $x $y"
  }
}

# die and rows
set width [dict get $size die_w]
set height [dict get $size die_h]
set setback_x [expr {$top_setback_sites * $site_width}]
set setback_y [expr {$top_setback_rows * $row_height}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] \
  -core_area [list $setback_x $setback_y [expr {$width - $setback_x}] [expr {$height - $setback_y}]]
kit_tracks

# Engines in a 2 x 2 array east of the hub, above the south strip, with the
# horizontal channel between the rows and the vertical one between the
# columns. Each engine's pin edge faces the horizontal channel.
set hub [dict get $size hub_w]
set engine_w [dict get $size engine_w]
set engine_h [dict get $size engine_h]
set strip [dict get $size strip_h]
set channel_h [dict get $size channel_h]
set channel_w [dict get $size channel_w]
set engines [instances_of $block rast_engine]
if {[lsort [dict keys $engine_orientation]] ne [lsort $engines]} {
  error "engine instances $engines differ from the plan"
}
set east_x [expr {$hub + $engine_w + $channel_w}]
set north_y [expr {$strip + $engine_h + $channel_h}]
set corners [dict create u_engine0 [list $hub $strip] u_engine1 [list $east_x $strip] \
  u_engine2 [list $hub $north_y] u_engine3 [list $east_x $north_y]]
foreach name $engines {
  place_fixed $name {*}[dict get $corners $name] [dict get $engine_orientation $name]
}

# Hub from west to east: the intake band, a column of two parameter buffer
# macros with pins east, the logic spine, a second column with pins west, the
# dispatcher band and the two tile-list macros, one on each side of the
# channel mouth with pins west.
set parambuf [instances_of $block $parambuf_master]
set tilelist [instances_of $block $tilelist_master]
if {[llength $parambuf] != 4 || [llength $tilelist] != 2} {
  error "hub macros differ from the plan: $parambuf $tilelist"
}
lassign [macro_size $block [lindex $parambuf 0]] parambuf_w parambuf_h
lassign [macro_size $block [lindex $tilelist 0]] tilelist_w tilelist_h
set free [expr {$hub - 2 * $parambuf_w - $tilelist_w}]
set band [dict create]
foreach {name share} $hub_bands {
  dict set band $name [snap_track [expr {$share * $free}] 0 $site_width]
}
set west_x [dict get $band intake]
set east_column_x [expr {$west_x + $parambuf_w + [dict get $band spine]}]
set tilelist_x [expr {$east_column_x + $parambuf_w + [dict get $band dispatch]}]
# The upper macro of each column stands two halos above the lower one: abutted,
# their pins next to the common edge had no way in on M4 clear of the other
# macro (two spacing violations after detailed routing).
set upper_y [expr {$parambuf_h + 2 * $top_macro_halo}]
foreach name $parambuf x [list $west_x $west_x $east_column_x $east_column_x] \
    y [list 0 $upper_y 0 $upper_y] orient {MY MY R0 R0} {
  place_fixed $name $x $y $orient
}
set channel_y [dict get $size channel_y]
place_fixed [lindex $tilelist 0] $tilelist_x [expr {$channel_y - $tilelist_h}] R0
place_fixed [lindex $tilelist 1] $tilelist_x [expr {$channel_y + $channel_h}] R0
if {$upper_y + $parambuf_h > $height} {
  error "parameter buffer columns do not fit the die height $height"
}

# Macro pins on the tracks of their layers, by moves of a few nanometres.
# West engines move east and east engines west, so that the vertical channel
# never widens, and the tile lists move away from the horizontal channel.
# Memories also keep their edge pins clear of the M5 tracks.
foreach name $engines {
  set inst [$block findInst $name]
  lassign [pins_track_shift $inst $engine_pin_layer] shift pitch
  if {[lindex [dict get $corners $name] 0] == $east_x && $shift > 0} {
    set shift [expr {$shift - $pitch}]
  }
  move_macro $inst $shift 0
}
foreach name [concat $parambuf $tilelist] {
  set inst [$block findInst $name]
  lassign [pins_track_shift $inst M4] shift pitch
  if {$name eq [lindex $tilelist 0] && $shift > 0} {
    set shift [expr {$shift - $pitch}]
  }
  move_macro $inst 0 $shift
  set dx [clear_pins_of_tracks $inst M5]
  puts "$name moved by $dx, $shift database units onto its tracks"
}

# rows and taps
cut_rows -halo_width_x $top_macro_halo -halo_width_y $top_macro_halo
place_tapcells -master TAPCELL_ASAP7_75t_L -distance $tap_distance
puts "taps added by row: [fill_taps $block TAPCELL_ASAP7_75t_L $tap_reach]"

# Pins. West, south and east pins take the positions of revision a in both
# revisions. North pins keep their places along the edge, which lies lower in
# revision b: the AHB-Lite pins within the narrower hub of revision b, and the
# scan pins over the engines on M7, clear of the straps. Each engine's chains
# end above its column and the top level's own chains are spread among them,
# so that no chain end is far from its pin.
set west [ports_matching $block [dict get $pin_sides west]]
set south [ports_matching $block [dict get $pin_sides south]]
set ahb [ports_matching $block {h* irq scan_en}]
set scan {}
foreach in [ports_matching $block {scan_in*}] out [ports_matching $block {scan_out*}] {
  regexp {\[([0-9]+)\]} $in -> index
  dict set scan $index [list $in $out]
}
if {[llength $west] + [llength $south] + [llength $ahb] + 2 * [dict size $scan] != [llength [ports_matching $block *]]} {
  error "top-level ports outside the pin plan"
}

set first_h [dict get $first die_h]
set span [expr {$west_pin_share * $first_h}]
place_edge_pins [interleave [list [ports_matching $block {gl_data*}] [ports_matching $block {gl_valid gl_kind* gl_credit}]]] \
  $west_pin_layer west [expr {($first_h - $span) / 2}] [expr {($first_h + $span) / 2}] 0

set middle [expr {[dict get $first vchannel_x] + [dict get $first channel_w] / 2}]
place_edge_pins [interleave [list [ports_matching $block {px_data*}] [ports_matching $block {px_addr* px_valid px_ready}]]] \
  $south_pin_layer south [expr {$middle - $px_span / 2}] [expr {$middle + $px_span / 2}] 0
place_edge_pins {clk rst_n} $south_pin_layer south $pin_edge_margin [expr {$pin_edge_margin + 2}] 0

set chains [chain_plan $block $engines $hclk_chain_ports]
set hub_pins [interleave [list [ports_matching $block {hwdata*}] [ports_matching $block {hrdata*}] \
  [ports_matching $block {hsel haddr* htrans* hwrite hsize* hburst* hprot* hready hreadyout hresp irq hclk hresetn scan_en}]]]
foreach index [dict get $chains hclk] {
  lappend hub_pins {*}[dict get $scan $index]
}
place_edge_pins $hub_pins $north_pin_layer north $pin_edge_margin [expr {[dict get $geometry b hub_w] - $pin_edge_margin}] $height

set columns {{} {}}
foreach engine $engines {
  regexp {[0-9]+$} $engine number
  lassign [dict get $chains $engine] start count
  set pairs {}
  for {set index $start} {$index < $start + $count} {incr index} {
    lappend pairs [dict get $scan $index]
  }
  set column [expr {$number % 2}]
  lset columns $column [concat [lindex $columns $column] [list $pairs]]
}
# The clk chains that the merge queues added, from 40 on, end over the
# vertical channel's north end, so that every earlier pin keeps its place.
set own {}
set added {}
foreach index [dict get $chains clk] {
  if {$index < [lindex $hclk_chain_ports 0]} {
    lappend own [dict get $scan $index]
  } else {
    lappend added {*}[dict get $scan $index]
  }
}
set engine_pairs [concat [interleave [lindex $columns 0]] [interleave [lindex $columns 1]]]
set over [expr {[dict get $first hub_w] + $pin_edge_margin}]
set die_w [dict get $first die_w]
place_edge_pins [interleave [list $engine_pairs $own]] $over_engine_pin_layer north \
  $over [expr {$die_w - $pin_edge_margin}] $height [strap_keepouts $m7_strap $over $die_w]
# both revisions' vertical channels hold them
set added_low [expr {max([dict get $geometry a vchannel_x], [dict get $geometry b vchannel_x]) + $added_pin_margin}]
set added_high [expr {min([dict get $geometry a vchannel_x], [dict get $geometry b vchannel_x]) \
  + [dict get $first channel_w] - $added_pin_margin}]
place_edge_pins $added $north_pin_layer north $added_low $added_high $height
if {![all_pins_placed]} {
  error "top-level pins left unplaced"
}

# Pixel writer regions in the south strip. The netlist names registers
# alone, so each region also takes the logic in the fan-in of its registers
# back to the next register or port.
proc region_logic {registers taken} {
  upvar $taken seen
  set cone {}
  set stack $registers
  while {[llength $stack] > 0} {
    set stack [lassign $stack current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        continue
      }
      set driver [net_driver [$iterm getNet]]
      if {$driver eq "NULL"} {
        continue
      }
      set source [$driver getInst]
      set master [$source getMaster]
      if {[$master isBlock] || [$master isSequential] || [dict exists $seen [$source getName]]} {
        continue
      }
      dict set seen [$source getName] 1
      lappend cone $source
      lappend stack $source
    }
  }
  return $cone
}

set strip [dict get $size strip_h]
set middle_x [expr {[dict get $size vchannel_x] + $channel_w / 2}]
set boxes [dict create \
  middle [list [expr {$middle_x - $strip_middle / 2}] 0 [expr {$middle_x + $strip_middle / 2}] $strip]]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set taken [dict create]

proc strip_group {block name box} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  $region setRegionType INCLUSIVE
  return [odb::dbGroup_create $region $name]
}

# Each column's two skids and its first merge are cut into slices of bits,
# the skids' in the horizontal channel next to the drain pins of their bits
# and the merge's in the strip straight below. The skids' head registers come
# down over the southern engine, and only the merged bits run along the strip
# to the final stage. With one region a column, the merges sat at the foot of
# the channel and drew all 552 skid bits of the column along the strip.
proc drain_bit {pin} {
  if {[regexp {^drn_data\[([0-9]+)\]$} $pin -> bit]} {
    return $bit
  }
  if {[regexp {^drn_addr\[([0-9]+)\]$} $pin -> bit]} {
    return [expr {256 + $bit}]
  }
  if {$pin eq "drn_last"} {
    return 275
  }
  return -1
}

proc drain_bit_order {block engine} {
  set keyed {}
  foreach iterm [[$block findInst $engine] getITerms] {
    set bit [drain_bit [[$iterm getMTerm] getName]]
    if {$bit >= 0} {
      lassign [$iterm getAvgXY] found x y
      lappend keyed [list $x $bit]
    }
  }
  set bits {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend bits [lindex $item 1]
  }
  return $bits
}

set slice_members [dict create]
foreach inst [$block getInsts] {
  set inst_name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_pixwr\.g_skid\[([0-9])\]\.u_skid\.(head|g_slot\[[0-9]+\]\.stored)\[([0-9]+)\]} $inst_name -> unit - bit]} {
    dict lappend slice_members channel,[expr {$unit % 2}],$bit $inst
  } elseif {[regexp {^u_pixwr\.g_merge\[([0-9])\]\.u_merge\.(head|g_slot\[[0-9]+\]\.stored)\[([0-9]+)\]} $inst_name -> unit - bit]} {
    dict lappend slice_members strip,$unit,$bit $inst
  }
}
set channel_y0 [dict get $size channel_y]
set channel_y1 [expr {$channel_y0 + [dict get $size channel_h]}]
set bands [dict create strip [list 0 $strip] channel [list $channel_y0 $channel_y1]]
set column_spans [dict create \
  0 [list u_engine0 u_engine2 $hub [expr {$middle_x - $strip_middle / 2}]] \
  1 [list u_engine1 u_engine3 [expr {$middle_x + $strip_middle / 2}] $width]]

# A slice's registers take their gated clock from a copy of their clock gate
# in the slice. With one gate a slot, each gated clock ran the width of the
# column, and the channel and the strip overflowed with them at global
# routing.
proc gate_copies {block group registers suffix} {
  set loads [dict create]
  foreach inst $registers {
    set clock [$inst findITerm CLK]
    set driver [net_driver [$clock getNet]]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      dict lappend loads [[$driver getInst] getName] $clock
    }
  }
  set copies 0
  dict for {name clocks} $loads {
    set gate [$block findInst $name]
    set copy [odb::dbInst_create $block [$gate getMaster] ${name}_$suffix]
    set gated [odb::dbNet_create $block ${name}_${suffix}_gclk]
    foreach iterm [$gate getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "GCLK"} {
        [$copy findITerm $pin] connect $gated
      } elseif {[$iterm getNet] ne "NULL"} {
        [$copy findITerm $pin] connect [$iterm getNet]
      }
    }
    foreach clock $clocks {
      $clock disconnect
      $clock connect $gated
    }
    $group addInst $copy
    set output [[$gate findITerm GCLK] getNet]
    if {[llength [$output getITerms]] == 1} {
      odb::dbInst_destroy $gate
      odb::dbNet_destroy $output
    }
    incr copies
  }
  return $copies
}
foreach side {0 1} {
  lassign [dict get $column_spans $side] south_engine north_engine low high
  set bits [drain_bit_order $block $south_engine]
  if {$bits ne [drain_bit_order $block $north_engine]} {
    error "drain pins of $south_engine and $north_engine differ in order along x"
  }
  set bits [lsearch -all -inline -not -exact $bits 275]
  set per_slice [expr {([llength $bits] + $strip_slices - 1) / $strip_slices}]
  foreach band {strip channel} {
    lassign [dict get $bands $band] y0 y1
    # In the channel, which has no middle region, the slices span the
    # engine's pin edge, short of the channel's mouth at the hub, where the
    # broadcast enters.
    if {$band eq "channel"} {
      set edge [[$block findInst $south_engine] getBBox]
      set low [expr {[$edge xMin] / double($dbu)}]
      set high [expr {[$edge xMax] / double($dbu)}]
      if {$side == 0} {
        set low [expr {$low + $channel_mouth}]
      }
    }
    set step [expr {($high - $low) / $strip_slices}]
    for {set slice 0} {$slice < $strip_slices} {incr slice} {
      set x0 [expr {$low + $slice * $step}]
      set x1 [expr {$x0 + $step}]
      set group [strip_group $block ${band}_${side}_$slice [list $x0 $y0 $x1 $y1]]
      set registers {}
      foreach bit [lrange $bits [expr {$slice * $per_slice}] [expr {($slice + 1) * $per_slice - 1}]] {
        foreach inst [dict get $slice_members $band,$side,$bit] {
          $group addInst $inst
          dict set taken [$inst getName] 1
          lappend registers $inst
        }
      }
      set logic [region_logic $registers taken]
      foreach inst $logic {
        $group addInst $inst
      }
      set copies [gate_copies $block $group $registers ${band}_$slice]
      puts "region ${band}_${side}_$slice: [llength $registers] registers, [llength $logic] cells of their logic,\
        $copies clock gates"
    }
  }
}

# Each column's skid control, and the last-beat bit that the merge's control
# reads, stand in the middle of the column's channel slices, which it drives.
# At the crossing with the vertical channel, beside the engines' drn_valid
# and drn_ready pins, its wires joined the broadcast to the east column and
# overflowed global routing there.
foreach side {0 1} {
  set engine [lindex [dict get $column_spans $side] 0]
  set edge [[$block findInst $engine] getBBox]
  set center [expr {([$edge xMin] + [$edge xMax]) / 2.0 / $dbu}]
  set group [strip_group $block channel_control_$side [list [expr {$center - $skid_control_width / 2}] \
    $channel_y0 [expr {$center + $skid_control_width / 2}] $channel_y1]]
  set registers {}
  foreach inst [$block getInsts] {
    set inst_name [string map {\\ {}} [$inst getName]]
    if {![dict exists $taken [$inst getName]] && [[$inst getMaster] isSequential]
        && [regexp {^u_pixwr\.g_skid\[([0-9])\]\.u_skid\.} $inst_name -> unit] && $unit % 2 == $side} {
      $group addInst $inst
      dict set taken [$inst getName] 1
      lappend registers $inst
    }
  }
  set logic [region_logic $registers taken]
  foreach inst $logic {
    $group addInst $inst
  }
  puts "region channel_control_$side: [llength $registers] registers, [llength $logic] cells of their logic"
}

foreach {name patterns} $strip_regions {
  set group [strip_group $block strip_$name [dict get $boxes $name]]
  set registers {}
  foreach inst [$block getInsts] {
    set inst_name [string map {\\ {}} [$inst getName]]
    if {[dict exists $taken [$inst getName]]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} {
        $group addInst $inst
        dict set taken [$inst getName] 1
        lappend registers $inst
        break
      }
    }
  }
  if {[dict exists $strip_ports $name]} {
    foreach bterm [ports_matching $block [dict get $strip_ports $name]] {
      set driver [net_driver [[$block findBTerm $bterm] getNet]]
      if {$driver ne "NULL" && ![dict exists $taken [[$driver getInst] getName]]
          && ![[[$driver getInst] getMaster] isSequential]} {
        $group addInst [$driver getInst]
        dict set taken [[$driver getInst] getName] 1
        lappend registers [$driver getInst]
      }
    }
  }
  set logic [region_logic $registers taken]
  foreach inst $logic {
    $group addInst $inst
  }
  puts "region strip_$name: [llength $registers] registers and port drivers, [llength $logic] cells of their logic"
}

save_stage floorplan
