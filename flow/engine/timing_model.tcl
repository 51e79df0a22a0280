source [file dirname [info script]]/../common/stage.tcl

# One view a session, from the constraints less their driving cells, which
# the view would otherwise count into every arc.
set corner [kit_corner]
read_db $results/placed.odb
read_kit_libs
kit_setup
set sdc $results/timing_model.sdc
without_driving_cells $::env(SDC) $sdc
read_constraints $sdc
estimate_parasitics -placement
write_timing_model -library_name rast_engine_$corner $results/rast_engine_$corner.lib
