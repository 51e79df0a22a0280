source [file dirname [info script]]/../common/stage.tcl

set engine_results $::env(ENGINE_RESULTS)
read_db $results/cts.odb
set views [dict create]
foreach corner $timing_corners {
  dict set views $corner [list $engine_results/rast_engine_$corner.lib]
}
read_kit_corners $timing_corners $views
kit_setup
# Estimates from the extraction rules, as at the tree.
estimate_from_rules $platform/rcx_patterns.rules
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

source $engine_results/geometry.tcl
set size [dict get $geometry $rev]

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
unset_dont_use $top_hold_delay_cells
foreach line [delay_failing_branches $block $top_hold_margin $top_branch_delay_cells] {
  puts "branch delay: $line"
}
set_dont_use $top_hold_delay_cells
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

# Detailed routing starts only from routes without overflow, except for a
# few tracks among the pixel writer's slices: in the horizontal channel,
# whose rows the skids fill and along which the broadcast runs, and in the
# strip, where the merges' slots meet their head bits on the way to the
# final stage. Elsewhere a single gcell edge one track over, such as a scan
# pin's net over an engine, passes too. Detailed routing closed such routes
# without a violation, and the route stage fails on any. A congested result
# is kept under another name for a look at its report.
set overflow [congestion_by_band $results/congestion.rpt [pixel_writer_bands $size $channel_edge_margin]]
if {[dict get $overflow outside] > $stray_overflow_limit || [dict get $overflow inside] > $slice_overflow_limit} {
  save_stage global_route_congested
  error "global routing leaves overflow ([dict get $overflow inside] tracks among the pixel writer's slices,\
    [dict get $overflow outside] elsewhere): see $results/congestion.rpt"
}
puts "global_route: [dict get $overflow inside] tracks of overflow among the pixel writer's slices"
save_stage global_route
