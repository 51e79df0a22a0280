source [file dirname [info script]]/../common/stage.tcl

suppress_message PPL 70
set accumulators {fakeregfile_64x64 fakeregfile_128x64}
read_kit_lefs $accumulators
read_kit_libs
kit_macro_libs $accumulators
read_verilog $::env(NETLIST)
link_design rast_engine
kit_setup
set block [ord::get_db_block]

# sizes from the synthesized area
lassign [logic_area $block] cell_area macro_area
set geometry [plan_geometry $cell_area $macro_area]
write_geometry $geometry $results/geometry.tcl
set size [dict get $geometry $rev]
puts "engine sizes, revision $rev: $size"

# die and core
set width [dict get $size engine_w]
set height [dict get $size engine_h]
set margin_x [dict get $size engine_margin_x]
set margin_y [dict get $size engine_margin_y]
set core_top [expr {$height - $margin_y}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin_x $margin_y [expr {$width - $margin_x}] $core_top]
kit_tracks

# Accumulator macros flush with the north edge of the core, one over the
# column of each lane. Neighbouring lanes put their macros back to back, so
# that each macro's pins face its own lane and the rows between pairs stay
# wide enough for the stock taps. The router reaches their edge pins only
# where no M5 track crosses them, since a via from M5 into a pin brings M4
# within the spacing of the macro's own M4 rails, which end 48 nm inside the
# edge; the common edge of a pair moves by whole sites until none does.
set macros {}
foreach inst [$block getInsts] {
  if {[string match $engine_macro_master [[$inst getMaster] getName]]} {
    lappend macros [$inst getName]
  }
}
set macros [lsort -dictionary $macros]
set lanes [llength $macros]
if {$lanes % 2 != 0 || $lanes == 0} {
  error "expected an even number of accumulator macros, found $lanes"
}
set column [expr {[dict get $size engine_core_w] / $lanes}]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach {left right} $macros {
  set index [lsearch -exact $macros $left]
  set master [[$block findInst $left] getMaster]
  set macro_w [expr {double([$master getWidth]) / $dbu}]
  set macro_h [expr {double([$master getHeight]) / $dbu}]
  set y [expr {$core_top - $macro_h}]
  set target [snap_track [expr {$margin_x + ($index + 1) * $column}] 0 $site_width]
  foreach step {0 1 -1 2 -2 3 -3 4 -4} {
    set boundary [expr {$target + $step * $site_width}]
    foreach name [list $left $right] {
      [$block findInst $name] setPlacementStatus NONE
    }
    place_macro -macro_name $left -location [list [expr {$boundary - $macro_w}] $y] -orientation R0 -exact
    place_macro -macro_name $right -location [list $boundary $y] -orientation MY -exact
    set clear [pins_clear_of_tracks [list [$block findInst $left] [$block findInst $right]] M5]
    if {$clear} {
      break
    }
  }
  if {!$clear} {
    error "no place near $boundary um keeps the pins of $left and $right off the M5 tracks"
  }
}
set macro_insts {}
foreach name $macros {
  [$block findInst $name] setPlacementStatus FIRM
  lappend macro_insts [$block findInst $name]
}
puts "M4 tracks from [align_tracks_to_pins $block M4 $macro_insts] um, through the macro pins"

# rows and taps
cut_rows -halo_width_x $engine_macro_halo -halo_width_y $engine_macro_halo
place_tapcells -master TAPCELL_ASAP7_75t_L -distance $tap_distance
puts "taps added by row: [fill_taps $block TAPCELL_ASAP7_75t_L $tap_reach]"

# Pins on the south edge, with the clock at its middle. Drain pins are spread
# over the whole edge so that their wires at the top level pass between its
# straps at a regular pitch.
set drain [ports_matching $block {drn_*}]
set others [ports_matching $block {rec_* stat_* rst_n scan_en}]
set scan {}
foreach in [ports_matching $block {scan_in*}] out [ports_matching $block {scan_out*}] {
  lappend scan [list $in $out]
}
set clock [ports_matching $block {clk}]
set all [ports_matching $block {*}]
if {[llength $all] != [llength $drain] + [llength $others] + 2 * [llength $scan] + [llength $clock]} {
  error "engine ports outside the pin plan"
}
set sequence [interleave [list $drain $others $scan]]
set half [expr {[llength $sequence] / 2}]
set middle [expr {$width / 2.0}]
set step [expr {($width - 2 * $margin_x) / ([llength $sequence] + 1)}]
place_edge_pins [lrange $sequence 0 [expr {$half - 1}]] $engine_pin_layer south \
  $margin_x [expr {$middle - $step / 2}] 0
place_edge_pins $clock $engine_pin_layer south [expr {$middle - $step / 2}] [expr {$middle + $step / 2}] 0
place_edge_pins [lrange $sequence $half end] $engine_pin_layer south \
  [expr {$middle + $step / 2}] [expr {$width - $margin_x}] 0

save_stage floorplan
