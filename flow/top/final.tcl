source [file dirname [info script]]/../common/stage.tcl
source [file dirname [info script]]/extraction.tcl

set engine_results $::env(ENGINE_RESULTS)
read_db $results/eco.odb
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

# checks
check_placement
check_supplies $block
drt::check_drc -output_file $results/final_drc.rpt
puts "final: antenna violations [check_antennas]"

# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage final 1
write_verilog $results/final.v

open_extraction final $timing_corners
report_clock_tree final $timing_corners
report_stage final
puts "final: worst hold slack [format %.1f [worst_slack -min]] ps"
