source [file dirname [info script]]/../common/stage.tcl

read_db $results/cts.odb
read_kit_corners $timing_corners
kit_setup
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set_routing_layers -signal M2-[lindex $engine_layers 1] -clock M4-[lindex $engine_layers 1]
set_global_routing_layer_adjustment M2-[lindex $engine_layers 1] $routing_adjustment
file delete $results/congestion.rpt
global_route -verbose -congestion_report_file $results/congestion.rpt
estimate_parasitics -global_routing
report_stage global_route_unrepaired
report_hold_classes global_route_before $hold_margin

# repair on the routes
global_route -start_incremental
repair_design
repair_setup_to $engine_setup_margin
widen_memory_hold $block $memory_hold_uncertainty
unset_dont_use $engine_hold_delay_cells
repair_hold_to $hold_margin
set_dont_use $engine_hold_delay_cells
detailed_placement
global_route -end_incremental
check_placement

estimate_parasitics -global_routing
report_clock_tree global_route $timing_corners
report_stage global_route
puts "global_route: worst hold slack [format %.1f [worst_slack -min]] ps"

# Detailed routing starts only from routes without overflow; a congested
# result is kept under another name for a look at its report.
if {[file exists $results/congestion.rpt]} {
  save_stage global_route_congested
  error "global routing leaves overflow: see $results/congestion.rpt"
}
save_stage global_route
