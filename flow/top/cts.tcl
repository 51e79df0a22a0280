source [file dirname [info script]]/../common/stage.tcl

set engine_results $::env(ENGINE_RESULTS)
read_db $results/placed.odb
set views [dict create]
foreach corner $timing_corners {
  dict set views $corner [list $engine_results/rast_engine_$corner.lib]
}
read_kit_corners $timing_corners $views
kit_setup
read_constraints $::env(SDC)
set block [ord::get_db_block]

set_routing_layers -signal M2-[lindex $top_layers 1] -clock M4-[lindex $top_layers 1]
set_wire_rc -clock -layer $clock_wire_layer
# The tree and its repairs estimate wires from the extraction rules, which a
# later set_wire_rc would set aside: on the layer's values alone the tree
# balanced revision B's merge stage against the skid slots that feed it 13 ps
# off the routed wires, and the block took 1,069 hold cells.
estimate_from_rules $platform/rcx_patterns.rules
nets_over_engines

puts "placement regions dropped: [drop_regions $block]"
puts "ports given a buffer: [buffer_bare_ports $block $port_buffer {clk hclk}]"

# Repair after the tree once moved a gate onto an input port's net beside its
# buffer, so the port nets are held as they are from here on.
set port_nets 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$bterm getName] ni {clk hclk}} {
    $net setDoNotTouch 1
    incr port_nets
  }
}
puts "port nets held: $port_nets"
global_connect
detailed_placement

# Channel centre lines from the outlines of the 2 x 2 engines: the vertical
# channel between the west engines' east edge and the east engines' west edge,
# the horizontal one likewise, and the south strip under them.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rast_engine"} {
    set box [$inst getBBox]
    lappend engines $inst
    lappend lefts [$box xMin]
    lappend rights [$box xMax]
    lappend bottoms [$box yMin]
    lappend tops [$box yMax]
  }
}
set channel_x [expr {([tcl::mathfunc::min {*}$rights] + [tcl::mathfunc::max {*}$lefts]) / 2.0 / $dbu}]
set channel_y [expr {([tcl::mathfunc::min {*}$tops] + [tcl::mathfunc::max {*}$bottoms]) / 2.0 / $dbu}]
set strip_y [expr {[tcl::mathfunc::min {*}$bottoms] / 2.0 / $dbu}]
puts "clock trunk: strip at y $strip_y, vertical channel at x $channel_x, horizontal channel at y $channel_y"

# The memories leave the clock net while the trunk and tree are built.
set memory_clocks [detach_macro_clocks $block $memory_masters]

# The engine clock pins leave the port's net for the trunk.
set clock_net [[$block findBTerm clk] getNet]
set engine_pins {}
foreach inst $engines {
  set pin [$inst findITerm clk]
  $pin disconnect
  lappend engine_pins $pin
}

# Trunk from the corner pin east along the south strip and north up the
# vertical channel to the crossing of the channels.
lassign [bterm_center [$block findBTerm clk]] port_x port_y
set port_x [expr {double($port_x) / $dbu}]
set port_y [expr {double($port_y) / $dbu}]
set crossing [lay_trunk $block $clock_net [list [list $port_x $port_y] [list $port_x $strip_y] \
  [list $channel_x $strip_y] [list $channel_x $channel_y]] $trunk_step $clock_root_buffer clock_trunk]

# Equal branches east and west along the horizontal channel, each ending
# between the two engine clock pins that face each other across it.
foreach side {west east} {
  set pins {}
  set xs {}
  foreach pin $engine_pins {
    lassign [$pin getAvgXY] found x y
    if {($x < $channel_x * $dbu) == ($side eq "west")} {
      lappend pins $pin
      lappend xs $x
    }
  }
  set branch_x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}]
  set end [lay_trunk $block $crossing [list [list $channel_x $channel_y] [list $branch_x $channel_y]] \
    $trunk_step $clock_root_buffer clock_branch_$side]
  foreach pin $pins {
    $pin connect $end
  }
}

global_connect
detailed_placement

# The tree builder makes the top level's own tree from the port, beside the
# trunk, and balances it against the trunk and the engines' own insertion
# delay, which their timing views give. Its nets keep the layers' own
# spacing: a gate's root net at double spacing took the last track of a
# gcell edge in the strip, which then came out one track over.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffer {*}$::env(CTS_ARGS) -apply_ndr none

# The memories' 50 ps hold time on their inputs is met by a clock from
# higher in the tree rather than by buffers. Their read paths gain as much.
attach_macro_clocks $block $memory_clocks clk $top_memory_clock_lift
global_connect

set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree cts_tree $timing_corners
report_top_hold_classes cts_stitched 0.0

# The chains were stitched by place and clock net before the tree existed.
# The merge and skid slots each sit behind their own clock gate copies, whose
# subtrees differ by 10 to 20 ps, and nearly every shift link between them
# took a hold cell. The chains are reordered by leaf on the tree's arrivals.
foreach line [restitch_chains $block $restitch_penalty $restitch_deadband $restitch_gate_penalty] {
  puts "restitch: $line"
}
estimate_parasitics -placement
report_clock_offsets link_inputs [port_flops $block {gl_*}] clk
report_top_hold_classes cts_unrepaired 0.0

# repair
set before [instance_names $block]
repair_design
# The link inputs' minimum delay counts from the mean clock arrival, so
# their registers are clocked a few buffers earlier rather than each input
# taking two or three delay cells, as far as sign-off's port skew allows.
foreach line [raise_leaves_for_inputs $block {gl_*} $top_hold_margin $gate_setup_floor 3 $top_port_skew_bound] {
  puts "clock leaf raised: $line"
}
report_clock_offsets link_inputs [port_flops $block {gl_*}] clk
# The kit's delay cells, each worth two or three buffers, serve hold alone.
unset_dont_use $top_hold_delay_cells
foreach line [delay_failing_branches $block $top_hold_margin $top_branch_delay_cells -placement] {
  puts "branch delay: $line"
}
set_dont_use $top_hold_delay_cells
repair_timing -setup
unset_dont_use $top_hold_delay_cells
repair_hold_to $top_hold_margin
set_dont_use $top_hold_delay_cells
detailed_placement
check_placement
check_supplies $block

estimate_parasitics -placement
report_clock_tree cts $timing_corners
report_stage cts
report_top_hold_classes cts 0.0
report_new_buffers cts $before
puts "cts: worst hold slack [format %.1f [worst_slack -min]] ps"
save_stage cts
