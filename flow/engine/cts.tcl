source [file dirname [info script]]/../common/stage.tcl

read_db $results/placed.odb
read_kit_corners $timing_corners
kit_setup
read_constraints $::env(SDC)
set block [ord::get_db_block]

set_routing_layers -signal M2-[lindex $engine_layers 1] -clock M4-[lindex $engine_layers 1]
set_wire_rc -clock -layer $clock_wire_layer

puts "ports given a buffer: [buffer_bare_ports $block $port_buffer clk]"
global_connect
detailed_placement

# tree
set memory_clocks [detach_macro_clocks $block $memory_masters]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffer {*}$::env(CTS_ARGS)
attach_macro_clocks $block $memory_clocks clk $engine_memory_clock_lift
global_connect
detailed_placement

# Port budgets count from the mean arrival at the registers, which exists
# only now that the tree is built.
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree cts_tree $timing_corners
report_hold_classes cts_stitched $hold_margin

# The chains were stitched by place before the tree existed; they are
# reordered by leaf, and shift links then pass within a leaf. Clock gates of
# registers that capture inputs then move up the tree where that shortens
# hold, and the chains are reordered again on the new arrivals.
foreach line [restitch_chains $block $restitch_penalty $restitch_deadband $restitch_gate_penalty] {
  puts "restitch: $line"
}
estimate_parasitics -placement
foreach line [raise_gates_for_inputs $block $hold_margin $gate_setup_floor 3] {
  puts "clock gate raised: $line"
}
foreach line [restitch_chains $block $restitch_penalty $restitch_deadband $restitch_gate_penalty] {
  puts "restitch again: $line"
}
estimate_parasitics -placement
report_hold_classes cts_before $hold_margin

# repair
repair_design
repair_setup_to $engine_setup_margin
widen_memory_hold $block $memory_hold_uncertainty
unset_dont_use $engine_hold_delay_cells
repair_hold_to $hold_margin
set_dont_use $engine_hold_delay_cells
detailed_placement
check_placement
check_supplies $block

estimate_parasitics -placement
report_clock_tree cts $timing_corners
report_stage cts
puts "cts: worst hold slack [format %.1f [worst_slack -min]] ps"
save_stage cts
