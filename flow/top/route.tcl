source [file dirname [info script]]/../common/stage.tcl

set engine_results $::env(ENGINE_RESULTS)
read_db $results/global_route.odb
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

# Fill goes in before the wires, since decaps laid among finished wires can
# break their spacing.
filler_placement $filler_masters
global_connect
check_placement

set_routing_layers -signal M2-[lindex $top_layers 1] -clock M4-[lindex $top_layers 1]
detailed_route -output_drc $results/route_drc.rpt -verbose 1
set violations [drc_count $results/route_drc.rpt]
if {$violations > 0} {
  error "detailed routing leaves $violations violations: see $results/route_drc.rpt"
}
save_stage route
