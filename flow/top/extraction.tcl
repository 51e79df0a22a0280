# The top level's routed parasitics come from OpenRCX (flow/extract.tcl, run
# by the open OpenROAD) rather than from the router's extraction; the reason
# and the figures stand in flow/extract.tcl. The DEF is written from the
# database in memory, and the parasitics are read for every corner.
set ::extraction_script [file join [file dirname [file dirname [file normalize [info script]]]] extract.tcl]

proc open_extraction {name corners} {
  global results
  set def $results/${name}_extract.def
  set spef $results/$name.spef
  write_def $def
  set ::env(DEF) $def
  set ::env(SPEF) $spef
  set ::env(LEFS) [list $::env(ENGINE_RESULTS)/rast_engine.lef]
  if {[catch {exec openroad -no_splash -no_init -threads 4 -exit $::extraction_script \
      > $results/${name}_extract.log 2>@1} message]} {
    error "extraction of $name failed: $message (see $results/${name}_extract.log)"
  }
  file delete $def
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}
