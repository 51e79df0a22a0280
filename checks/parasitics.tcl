foreach name {LEFS LIBS DEF RC SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL parasitics: $name is not set"
    exit 1
  }
}
foreach file [concat $::env(LEFS) $::env(LIBS) $::env(DEF) $::env(RC)] {
  if {![file exists $file]} {
    puts "FAIL parasitics: no file $file"
    exit 1
  }
}
set_thread_count 4

# layout and wire estimates
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_def $::env(DEF)
source $::env(RC)
estimate_parasitics -placement -spef_file $::env(SPEF)

if {![file exists $::env(SPEF)] || [file size $::env(SPEF)] == 0} {
  puts "FAIL parasitics: no SPEF written to $::env(SPEF)"
  exit 1
}
puts "parasitics: placement estimates of [file tail $::env(DEF)] written to $::env(SPEF)"
