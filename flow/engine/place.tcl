source [file dirname [info script]]/../common/stage.tcl

read_db $results/stitch.odb
read_kit_libs
kit_setup
read_constraints $::env(SDC)
set block [ord::get_db_block]

set_routing_layers -signal M2-[lindex $engine_layers 1] -clock M4-[lindex $engine_layers 1]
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
