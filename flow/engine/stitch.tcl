source [file dirname [info script]]/../common/stage.tcl

read_db $results/global_place.odb
read_kit_libs
kit_setup
set block [ord::get_db_block]

# Chains of one clock, as many as the engine has scan ports. Where the
# plan's limit per chain needs more ports than there are, the chains are
# stitched all the same and the floorplan check holds them to the limit.
set flops {}
set domain_of [dict create]
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    lappend flops $inst
    dict set domain_of $inst [clock_source [$inst findITerm CLK]]
  }
}
set clocks [lsort -unique [dict values $domain_of]]
if {$clocks ne "clk"} {
  error "engine registers on clocks other than clk: $clocks"
}
set ports {}
foreach in [ports_matching $block {scan_in*}] out [ports_matching $block {scan_out*}] {
  lappend ports [list $in $out]
}
set needed [expr {int(ceil([llength $flops] / double($chain_limit)))}]
if {$needed > [llength $ports]} {
  puts "scan: [llength $flops] registers need $needed chains of at most $chain_limit, the engine has [llength $ports] scan ports"
}
set first_stages [synchronizer_first_stages $flops $domain_of]
set lengths [scan_stitch $block $flops $ports $first_stages]
puts "scan chains: [llength $lengths], lengths $lengths, synchronizer first stages [llength $first_stages]"

read_constraints $::env(SDC)
check_constrained
save_stage stitch 1
write_verilog $results/stitch.v
