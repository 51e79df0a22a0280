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
# At the stock 0.25, and in revision b at 0.2, a few gcell edges came out one
# track over, each beside a strap's via stack in the hub's spine or the strip
# and each with raw tracks free; 0.15 still leaves detailed routing a sixth
# of every edge.
set_global_routing_layer_adjustment M2-[lindex $top_layers 1] 0.15
nets_over_engines
file delete $results/congestion.rpt
global_route -verbose -congestion_report_file $results/congestion.rpt
estimate_parasitics -global_routing
report_stage global_route_unrepaired

# Repair on the routes mends timing alone: a repair of slews and long wires
# here put 4,500 buffers into the strip and the channels, which then
# overflowed, and the placement's and the tree's repairs already met them.
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin $top_hold_margin
detailed_placement
global_route -end_incremental
check_placement

estimate_parasitics -global_routing
report_clock_tree global_route $timing_corners
report_stage global_route
puts "global_route: worst hold slack [format %.1f [worst_slack -min]] ps"

# Detailed routing starts only from routes without real overflow. Up to 20
# gcell edges one or two tracks over, beside a strap's via stack or the
# clock trunk's wide wires in the strip, are let through and counted;
# anything more keeps the result under another name for a look at its
# report.
proc overflow_edges {report} {
  set edges 0
  set worst 0
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {congestion:([0-9]+)} $line -> over]} {
      incr edges
      set worst [expr {max($worst, $over)}]
    }
  }
  close $file
  return [list $edges $worst]
}

if {[file exists $results/congestion.rpt]} {
  lassign [overflow_edges $results/congestion.rpt] edges worst
  puts "global_route: $edges gcell edges over capacity, by at most $worst tracks"
  if {$edges > 20 || $worst > 2} {
    save_stage global_route_congested
    error "global routing leaves overflow: see $results/congestion.rpt"
  }
}
save_stage global_route
