source [file dirname [info script]]/../common/stage.tcl

set engine_results $::env(ENGINE_RESULTS)
read_db $results/cts.odb
set views [dict create]
foreach corner $timing_corners {
  dict set views $corner [list $engine_results/rast_engine_$corner.lib]
}
read_kit_corners $timing_corners $views
kit_setup
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set_routing_layers -signal M2-[lindex $top_layers 1] -clock M4-[lindex $top_layers 1]
# At the stock 0.25, and in revision b at 0.2 and again at 0.15 once the hold
# repair took delay cells, a few gcell edges came out one track over, each
# beside a strap's via stack in the hub's spine or the strip and each with
# raw tracks free; 0.14 still leaves detailed routing a seventh of every edge.
set_global_routing_layer_adjustment M2-[lindex $top_layers 1] 0.14
nets_over_engines
file delete $results/congestion.rpt
global_route -verbose -congestion_report_file $results/congestion.rpt
estimate_parasitics -global_routing
report_stage global_route_unrepaired
report_top_hold_classes global_route_unrepaired 0.0

# Repair on the routes mends timing alone: a repair of slews and long wires
# here put 4,500 buffers into the strip and the channels, which then
# overflowed, and the placement's and the tree's repairs already met them.
set before [instance_names $block]
global_route -start_incremental
repair_timing -setup
unset_dont_use $top_hold_delay_cells
repair_hold_to $top_hold_margin
set_dont_use $top_hold_delay_cells
detailed_placement
global_route -end_incremental
check_placement

estimate_parasitics -global_routing
report_clock_tree global_route $timing_corners
report_stage global_route
report_top_hold_classes global_route 0.0
report_new_buffers global_route $before
puts "global_route: worst hold slack [format %.1f [worst_slack -min]] ps"

# Detailed routing starts from routes without overflow, or with at most
# top_overflow_edges gcell edges each one track over. With the block's
# changes of release 1.1 such single edges came and went with every layout,
# in the pixel writer's strip beside the south pins and at the west side, at
# adjustments from 0.15 down to 0.08; each left raw tracks free, and the
# detailed router and the sign-off's routing and DRC checks judge them. The
# router writes the report only where edges are over, after the first routes
# or the update after repair, and a result beyond the allowance is kept
# under another name for a look at it.
if {[file exists $results/congestion.rpt]} {
  set edges 0
  set worst 0
  set file [open $results/congestion.rpt]
  foreach line [split [read $file] "\n"] {
    if {[regexp {congestion:([0-9]+)} $line -> over]} {
      incr edges
      set worst [expr {max($worst, $over)}]
    }
  }
  close $file
  if {$edges > $top_overflow_edges || $worst > 1} {
    save_stage global_route_congested
    error "global routing leaves $edges gcell edges over capacity, by up to $worst tracks: see $results/congestion.rpt"
  }
  puts "global_route: $edges gcell edges one track over capacity, within the allowance of $top_overflow_edges"
} else {
  puts "global_route: no gcell edge over capacity"
}
save_stage global_route
