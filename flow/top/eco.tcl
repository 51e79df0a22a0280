source [file dirname [info script]]/../common/stage.tcl
source [file dirname [info script]]/extraction.tcl

set engine_results $::env(ENGINE_RESULTS)
read_db $results/route.odb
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
set_routing_layers -signal M2-[lindex $top_layers 1] -clock M4-[lindex $top_layers 1]
nets_over_engines

# timing on the routed wires
open_extraction eco_before $timing_corners
# Port budgets count from the mean clock arrival, which moves with the
# extracted clock wires, so the constraints are read again on them, as
# sign-off reads them.
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
puts "eco: before, worst setup slack [format %.1f [worst_slack -max]] ps, worst hold slack [format %.1f [worst_slack -min]] ps"

# Slew and hold repair on the routed design. Only the new and resized cells
# move, and the nets on their pins are routed anew.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental
# Under the case analysis of scan_en the scan-enable tree is constant and
# shows no slew, so its nets are repaired with it lifted.
unset_case_analysis [get_ports scan_en]
repair_limits
# The scan-enable tree is built here, and its new nets, routed after this
# estimate, came out up to 0.44 ns against the limit of 0.32, so slews are
# repaired again to 40% below their limits.
repair_design -slew_margin 40
set_case_analysis 0 [get_ports scan_en]
unset_dont_use $top_hold_delay_cells
foreach line [delay_failing_branches $block $top_branch_hold_margin $top_branch_delay_cells] {
  puts "branch delay: $line"
}
repair_hold_to $top_eco_hold_margin
set_dont_use $top_hold_delay_cells

set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend touched $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
set rerouted [dict create]
foreach inst $touched {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![dict exists $rerouted [$net getName]]} {
      dict set rerouted [$net getName] 1
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
}
puts "eco: [llength $touched] new or resized cells, [dict size $rerouted] nets routed anew"
global_route -end_incremental
detailed_route -output_drc $results/eco_drc.rpt -verbose 1
filler_placement $filler_masters
global_connect
check_placement
save_stage eco
