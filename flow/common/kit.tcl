set platform $::env(FLOW_HOME)/platforms/asap7
set vts {L SL}

proc kit_corner {} {
  if {[info exists ::env(CORNER)]} {
    return $::env(CORNER)
  }
  return SS
}

proc kit_liberty {tag} {
  global platform vts
  set lib $platform/lib/NLDM
  set files {}
  foreach vt $vts {
    lappend files $lib/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz
    lappend files $lib/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
    lappend files $lib/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz
    lappend files $lib/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
    lappend files $lib/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
  }
  return $files
}

proc read_kit_lefs {macros {extra_lefs {}}} {
  global platform vts
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vts {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform/lef/$macro.lef
  }
  foreach lef $extra_lefs {
    read_lef $lef
  }
}

# Liberty for the standard cells and for each macro in the design that the
# kit has a view of (the kit's memories have a typical view only), then the
# views given.
proc read_kit_libs {{extra_libs {}}} {
  global platform
  foreach lib [kit_liberty [kit_corner]] {
    read_liberty $lib
  }
  set block [ord::get_db_block]
  if {$block ne "NULL"} {
    set masters {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        lappend masters [[$inst getMaster] getName]
      }
    }
    foreach master [lsort -unique $masters] {
      set lib $platform/lib/NLDM/$master.lib
      if {[file exists $lib]} {
        read_liberty $lib
      }
    }
  }
  foreach lib $extra_libs {
    read_liberty $lib
  }
}

# The same for several corners, each in a scene of its own. The kit's memory
# views serve every corner, and views holds the given ones by corner.
proc read_kit_corners {corners {views {}}} {
  global platform
  define_corners {*}$corners
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend masters [[$inst getMaster] getName]
    }
  }
  foreach corner $corners {
    foreach lib [kit_liberty $corner] {
      read_liberty -corner $corner $lib
    }
    foreach master [lsort -unique $masters] {
      set lib $platform/lib/NLDM/$master.lib
      if {[file exists $lib]} {
        read_liberty -corner $corner $lib
      }
    }
    if {[dict exists $views $corner]} {
      foreach lib [dict get $views $corner] {
        read_liberty -corner $corner $lib
      }
    }
  }
}

proc kit_macro_libs {macros} {
  global platform
  foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
}

proc kit_setup {} {
  global platform
  source $platform/setRC.tcl
  set_thread_count 4
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
}

proc kit_tracks {} {
  global platform
  source $platform/openRoad/make_tracks.tcl
}
