source [file dirname [info script]]/../common/stage.tcl

set engine_results $::env(ENGINE_RESULTS)
read_db $results/scan.odb
read_kit_libs [list $engine_results/rast_engine_[kit_corner].lib]
kit_setup
read_constraints $::env(SDC)
set block [ord::get_db_block]

set_routing_layers -signal M2-[lindex $top_layers 1] -clock M4-[lindex $top_layers 1]
nets_over_engines
global_placement -timing_driven -routability_driven -density 0.62 -pad_left 1 -pad_right 1

puts "skid head nets released: [release_skid_heads $block]"
check_macros $block
check_supplies $block 0
save_stage global_place
