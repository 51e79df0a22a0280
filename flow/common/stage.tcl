set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/plan.tcl
source $flow_dir/common/kit.tcl
source $flow_dir/common/geometry.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/taps.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/pins.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/common/clock.tcl
source $flow_dir/common/hold.tcl
source $::env(LAYOUT_HOOKS)

set rev $::env(REV)
set results $::env(RESULTS)
file mkdir $results

proc save_stage {name {def 0}} {
  global results
  write_db $results/$name.odb
  if {$def} {
    write_def $results/$name.def
  }
}

