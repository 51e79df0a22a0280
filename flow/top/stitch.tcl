source [file dirname [info script]]/../common/stage.tcl

set engine_results $::env(ENGINE_RESULTS)
read_db $results/global_place.odb
read_kit_libs [list $engine_results/rast_engine_[kit_corner].lib]
kit_setup
set block [ord::get_db_block]

# engine chains pass through the top-level ports of their indices
proc join_engine_chains {block engine first count} {
  set inst [$block findInst $engine]
  for {set index 0} {$index < $count} {incr index} {
    set port [expr {$first + $index}]
    set in_net [[$block findBTerm "scan_in\[$port\]"] getNet]
    set pin [$inst findITerm "scan_in\[$index\]"]
    if {[$pin getNet] ne $in_net} {
      $pin disconnect
      $pin connect $in_net
    }
    connect_output $block [$block findBTerm "scan_out\[$port\]"] [output_net $block $inst "scan_out\[$index\]"]
  }
}

set engines [lsort -dictionary [dict keys $engine_orientation]]
set chains [chain_plan $block $engines $hclk_chain_ports]
foreach engine $engines {
  join_engine_chains $block $engine {*}[dict get $chains $engine]
}

# The top level's own registers, by clock. As in the engine, chains over the
# plan's limit are stitched and left to the floorplan check.
set flops {}
set domain_of [dict create]
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    lappend flops $inst
    dict set domain_of $inst [clock_source [$inst findITerm CLK]]
  }
}
set clocks [lsort -unique [dict values $domain_of]]
if {$clocks ne {clk hclk}} {
  error "top-level registers on clocks $clocks, the plan has chains for clk and hclk"
}
set first_stages [synchronizer_first_stages $flops $domain_of]
foreach clock $clocks {
  set members {}
  foreach inst $flops {
    if {[dict get $domain_of $inst] eq $clock} {
      lappend members $inst
    }
  }
  set ports {}
  foreach index [dict get $chains $clock] {
    lappend ports [list "scan_in\[$index\]" "scan_out\[$index\]"]
  }
  set needed [expr {int(ceil([llength $members] / double($chain_limit)))}]
  if {$needed > [llength $ports]} {
    puts "scan: [llength $members] registers on $clock need $needed chains of at most $chain_limit, the plan has [llength $ports]"
  }
  set lengths [scan_stitch $block $members $ports $first_stages 1]
  puts "scan chains on $clock: [llength $lengths], lengths $lengths"
}
puts "synchronizer first stages kept from chain ends: [llength $first_stages]"

read_constraints $::env(SDC)
check_constrained
save_stage stitch 1
write_verilog $results/stitch.v
