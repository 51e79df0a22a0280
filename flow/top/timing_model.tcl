source [file dirname [info script]]/../common/stage.tcl

# One view a session, from the routed block with its tree and extracted
# wires, and from the constraints less their driving cells. The engines are
# timed through their own views of the same corner.
set corner [kit_corner]
set engine_results $::env(ENGINE_RESULTS)
read_db $results/final.odb
read_kit_libs [list $engine_results/rast_engine_$corner.lib]
kit_setup
set sdc $results/timing_model_$corner.sdc
without_driving_cells $::env(SDC) $sdc

set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
read_spef $results/final.spef
write_timing_model -library_name scrubbird_rast_$corner $results/scrubbird_rast_$corner.lib
