source [file dirname [info script]]/../common/stage.tcl

read_db $results/scan.odb
read_kit_libs
kit_setup
read_constraints $::env(SDC)
set block [ord::get_db_block]

set_routing_layers -signal M2-[lindex $engine_layers 1] -clock M4-[lindex $engine_layers 1]
buffer_ports -outputs -buffer_cell $engine_output_buffer
# The drain outputs of a north engine run over a south engine on M7, where no
# buffer can stand, so their buffers keep the planned size: repaired down to
# BUFx2, one of them drove 46 fF at 0.39 ns of slew in the block.
foreach name [ports_matching $block {drn_*}] {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net ne "NULL" && [$bterm getIoType] eq "OUTPUT"} {
    set driver [net_driver $net]
    if {$driver ne "NULL"} {
      [$driver getInst] setDoNotTouch 1
    }
  }
}
global_placement -timing_driven -routability_driven -density 0.62 -pad_left 1 -pad_right 1

check_macros $block
check_supplies $block 0
save_stage global_place
