source [file dirname [info script]]/../common/stage.tcl

# One view a session, from the constraints less their driving cells, which
# the view would otherwise count into every arc.
set corner [kit_corner]
set source $::env(VIEW_FROM)
read_db $results/$source.odb
read_kit_libs
kit_setup
set sdc $results/timing_model.sdc
without_driving_cells $::env(SDC) $sdc

# The routed engine is timed with its tree and its extracted wires, the
# placed one with ideal clocks and estimated wires.
if {$source eq "final"} {
  set ::clock_tree_built 1
  read_constraints $sdc
  set_propagated_clock [all_clocks]
  read_spef $results/final.spef
} else {
  read_constraints $sdc
  estimate_parasitics -placement
}
write_timing_model -library_name rast_engine_$corner $results/rast_engine_$corner.lib
