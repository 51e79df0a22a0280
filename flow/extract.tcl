# Parasitics of a routed level, extracted by OpenRCX from its DEF.
#
# The routed ECO of the top level times the design on these, since the
# router's own extraction put long clock wires up to 5 ps a stage early
# against them: on revision B the capture clock of u_bcast.middle_busy[2]
# came 18 ps earlier on the router's parasitics, and a hold path that read
# +11.3 ps there read -4.5 ps on these (run record "Release 1.2:
# the first record run", section "Extraction").
#
# The cut layers get the platform's via resistances, which its RC file gives
# only to the wire estimates; the technology LEF gives them none.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [concat [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] \
    [glob $platform/lef/fakeram*.lef $platform/lef/fakeregfile*.lef] $::env(LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

set tech [ord::get_db_tech]
set cuts 0
set rc [open $platform/setRC.tcl]
foreach line [split [read $rc] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohms]} {
    [$tech findLayer $via] setResistance [expr {$kohms * 1000.0}]
    incr cuts
  }
}
close $rc
if {$cuts == 0} {
  error "no via resistance read from $platform/setRC.tcl"
}
puts "extract: $cuts cut layers given the platform's via resistance"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
