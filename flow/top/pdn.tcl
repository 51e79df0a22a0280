source [file dirname [info script]]/../common/stage.tcl

read_db $results/floorplan.odb
set block [ord::get_db_block]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails and an M5 and M6 mesh where the top level has cells, M7 straps over
# everything, engines included, and M8 and M9 for power alone. Every fourth M9
# strap of each net takes feed points, which form a 40 um grid. With M8 and M9
# straps 20 and 40 um apart the drop was twice the top level's 2%, and the kit
# allows them 2 um at most, so they stand denser. The M9 straps are the
# block's supply pins.
#
# Offsets count from the core, which stands back from the die, so each is
# given from the die's origin and converted. The pins over the engines keep
# clear of the M7 straps at those places.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
proc core_offset {offset origin pitch} {
  set shifted [expr {fmod($offset - $origin, $pitch)}]
  if {$shifted < 0} {
    set shifted [expr {$shifted + $pitch}]
  }
  return [format %.4f $shifted]
}

define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset [core_offset 0.3 $core_x 2.7]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset [core_offset 0.513 $core_y 2.7]
add_pdn_stripe -grid core -layer M7 -width [dict get $m7_strap width] -spacing [dict get $m7_strap spacing] \
  -pitch [dict get $m7_strap pitch] -offset [core_offset [dict get $m7_strap offset] $core_x [dict get $m7_strap pitch]]
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset [core_offset 5.0 $core_y 6.0]
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 3.0 -pitch 10.0 -offset [core_offset 10.0 $core_x 10.0]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# memories take their M4 rails up to the M5 straps, engines their M6 pins to M7
set memories {}
set engines {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "rast_engine"} {
    lappend engines $master
  } elseif {[[$inst getMaster] isBlock]} {
    lappend memories $master
  }
}
define_pdn_grid -name memories -macro -cells [lsort -unique $memories] -halo [lrepeat 4 $top_macro_halo]
add_pdn_connect -grid memories -layers {M4 M5}
define_pdn_grid -name engines -macro -cells [lsort -unique $engines]
add_pdn_connect -grid engines -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen
save_stage pdn
