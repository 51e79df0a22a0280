set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [concat [glob $platform/lef/asap7sc7p5t_28_*L_1x_220121a.lef] \
    [glob $platform/lef/fakeram*.lef $platform/lef/fakeregfile*.lef]] {
  read_lef $lef
}
if {[info exists ::env(LEFS)]} {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
}
read_def $::env(DEF)

# Macros and pins over the density of placed cells, at a scale too coarse to
# draw the cells themselves, which keeps the file small; the supply straps
# would hide both.
set die [[ord::get_db_block] getDieArea]
set width [expr {min(1200, round([$die dx] / [[ord::get_db_tech] getDbUnitsPerMicron] / 0.4))}]
save_image -width $width -display_option {{Heat Maps/Placement Density} true} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
