proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  return ""
}

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc single_input_cell {inst} {
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    }
  }
  return [expr {$inputs == 1 && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]}]
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the port or register that a clock pin is fed from, through buffers and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[single_input_cell $inst]} {
      set net [[input_iterm $inst] getNet]
    } else {
      return [$inst getName]
    }
  }
  return ""
}

# a register or port behind buffers and inverters
proc logic_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {[single_input_cell $inst]} {
      set net [[input_iterm $inst] getNet]
    } elseif {[$inst isBlock] == 0 && [[$inst getMaster] isSequential]} {
      return [list register $inst]
    } else {
      return {}
    }
  }
  return {}
}

# inputs that a net reaches through buffers and inverters
proc logic_loads {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    if {[llength [$current getBTerms]] > 0} {
      lappend loads port
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[single_input_cell $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

# First stages of two-register synchronizers: a register that samples a port
# or a register of another clock and feeds only the data input of one register
# of its own clock.
proc synchronizer_first_stages {flops domain_of} {
  set first {}
  foreach inst $flops {
    set source [logic_source [[$inst findITerm D] getNet]]
    if {[llength $source] == 0} {
      continue
    }
    lassign $source kind from
    if {$kind eq "port"} {
      if {$from eq [dict get $domain_of $inst]} {
        continue
      }
    } elseif {[dict exists $domain_of $from] && [dict get $domain_of $from] eq [dict get $domain_of $inst]} {
      continue
    }
    set out [[$inst findITerm QN] getNet]
    if {$out eq "NULL"} {
      continue
    }
    set loads [logic_loads $out]
    if {[llength $loads] != 1 || [lindex $loads 0] eq "port"} {
      continue
    }
    set load [lindex $loads 0]
    set next [$load getInst]
    if {[[$load getMTerm] getName] eq "D" && [dict exists $domain_of $next]
        && [dict get $domain_of $next] eq [dict get $domain_of $inst]} {
      lappend first $inst
    }
  }
  return $first
}

proc replace_master {block inst master} {
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] + [$iterm isOutputSignal] > 0} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  $twin setOrient $orient
  $twin setLocation {*}$location
  $twin setPlacementStatus $status
  if {$group ne "NULL"} {
    $group addInst $twin
  }
  return $twin
}

# swap every register for its scan twin, with the scan enable joined
proc scan_swap {block scan_enable} {
  set enable [[$block findBTerm $scan_enable] getNet]
  set swapped 0
  set others {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} {
      continue
    }
    set name [$master getName]
    if {[string match ICG* $name] || [string match SDFH* $name]} {
      continue
    }
    set twin [scan_twin $name]
    if {$twin eq ""} {
      lappend others "[$inst getName] ($name)"
      continue
    }
    set new [replace_master $block $inst [find_master $twin]]
    [$new findITerm SE] connect $enable
    incr swapped
  }
  if {[llength $others] > 0} {
    error "registers without a scan twin: [lrange $others 0 9]"
  }
  return $swapped
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc bterm_center {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order a strip of registers as a U: out from the pin edge on its left half
# and back on its right half, in bands of rows taken as a serpentine.
proc u_order {flops toward_north band} {
  set items {}
  foreach inst $flops {
    lappend items [list $inst {*}[inst_center $inst]]
  }
  set items [lsort -integer -index 1 $items]
  set half [expr {[llength $items] / 2}]
  set order {}
  foreach part [list [lrange $items 0 [expr {$half - 1}]] [lrange $items $half end]] outward {1 0} {
    set rising [expr {$toward_north == $outward}]
    set bands [dict create]
    foreach item $part {
      dict lappend bands [expr {[lindex $item 2] / $band}] $item
    }
    set keys [lsort -integer [dict keys $bands]]
    if {!$rising} {
      set keys [lreverse $keys]
    }
    set left_to_right [expr {$outward}]
    foreach key $keys {
      set row [lsort -integer -index 1 [dict get $bands $key]]
      if {!$left_to_right} {
        set row [lreverse $row]
      }
      foreach item $row {
        lappend order [lindex $item 0]
      }
      set left_to_right [expr {!$left_to_right}]
    }
  }
  return $order
}

# remove the cells that drove only this net, such as a tie and its buffer
proc remove_dead_driver {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver [net_driver $net]
  if {[llength [$net getITerms]] > ($driver ne "NULL")} {
    return
  }
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    return
  }
  set inst [$driver getInst]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      return
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_dead_driver $input
  }
}

proc connect_output {block bterm net} {
  set old [$bterm getNet]
  if {$old eq $net} {
    return
  }
  $bterm disconnect
  if {$old ne "NULL"} {
    remove_dead_driver $old
  }
  $bterm connect $net
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Stitch registers into chains between the given port pairs, by location.
# Strips of equal count are cut left to right and given to the port pairs in
# the order of their pins along the edge; each chain ends at whichever end of
# its strip lies nearer its output pin.
# As u_order, one clock net after another, so that consecutive registers of
# a chain share a clock gate's tree except where the chain moves to the next
# net. Registers behind different gates whose trees differ by tens of
# picoseconds otherwise need a hold buffer on nearly every shift path.
proc gated_order {flops toward_north band} {
  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set order {}
  foreach name [lsort [dict keys $groups]] {
    lappend order {*}[u_order [dict get $groups $name] $toward_north $band]
  }
  return $order
}

proc scan_stitch {block flops ports avoid_last {by_clock_net 0}} {
  set chains [llength $ports]
  set count [llength $flops]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [$block getDieArea]
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]

  set pairs {}
  foreach pair $ports {
    lassign $pair in out
    set bterm [$block findBTerm $in]
    lappend pairs [list $in $out {*}[bterm_center $bterm]]
  }
  set pairs [lsort -integer -index 2 $pairs]
  set toward_north [expr {[lindex $pairs 0 3] < $middle}]

  set items {}
  foreach inst $flops {
    lappend items [list $inst {*}[inst_center $inst]]
  }
  set items [lsort -integer -index 1 $items]
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set strip {}
    foreach item [lrange $items $first $last] {
      lappend strip [lindex $item 0]
    }
    if {$by_clock_net} {
      set order [gated_order $strip $toward_north [expr {5 * $dbu}]]
    } else {
      set order [u_order $strip $toward_north [expr {5 * $dbu}]]
    }
    lassign [lindex $pairs $chain] in out
    lassign [bterm_center [$block findBTerm $out]] out_x out_y
    lassign [inst_center [lindex $order 0]] head_x head_y
    lassign [inst_center [lindex $order end]] tail_x tail_y
    if {abs($head_x - $out_x) + abs($head_y - $out_y) < abs($tail_x - $out_x) + abs($tail_y - $out_y)} {
      set order [lreverse $order]
    }
    set keep [llength $order]
    while {$keep > 0 && [lsearch -exact $avoid_last [lindex $order [expr {$keep - 1}]]] >= 0} {
      incr keep -1
    }
    if {$keep > 0 && $keep < [llength $order]} {
      set last [lindex $order [expr {$keep - 1}]]
      set order [concat [lrange $order 0 [expr {$keep - 2}]] [lrange $order $keep end] [list $last]]
    }

    set port [$block findBTerm $in]
    set net [$port getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $in]
      $port connect $net
    }
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set net [output_net $block $inst QN]
    }
    connect_output $block [$block findBTerm $out] $net
    lappend lengths [llength $order]
  }
  return $lengths
}


# Port indices of the chains at the top level: each engine's in engine order,
# as many as an engine has scan inputs, then the top level's clk chains and
# its hclk chains last.
proc chain_plan {block engines hclk_ports} {
  set per_engine 0
  foreach mterm [[[$block findInst [lindex $engines 0]] getMaster] getMTerms] {
    if {[string match {scan_in*} [$mterm getName]]} {
      incr per_engine
    }
  }
  set total [llength [ports_matching $block {scan_in*}]]
  set plan [dict create]
  set index 0
  foreach engine [lsort -dictionary $engines] {
    dict set plan $engine [list $index $per_engine]
    incr index $per_engine
  }
  set own {}
  for {} {$index < $total} {incr index} {
    lappend own $index
  }
  set clk {}
  foreach index $own {
    if {$index ni $hclk_ports} {
      lappend clk $index
    }
  }
  dict set plan clk $clk
  dict set plan hclk $hclk_ports
  return $plan
}

# the scan input that a net reaches through buffers, or NULL at the chain's end
proc next_scan_input {net} {
  foreach load [logic_loads $net] {
    if {$load ne "port" && [[$load getMTerm] getName] eq "SI"} {
      return $load
    }
  }
  return NULL
}

# registers of the chain from a scan input port, in shift order
proc chain_members {block in_port} {
  set members {}
  set iterm [next_scan_input [[$block findBTerm $in_port] getNet]]
  while {$iterm ne "NULL"} {
    set inst [$iterm getInst]
    if {[llength $members] > 100000 || [lsearch -exact $members $inst] >= 0} {
      error "chain from $in_port does not end"
    }
    lappend members $inst
    set net [[$inst findITerm QN] getNet]
    set iterm [expr {$net eq "NULL" ? "NULL" : [next_scan_input $net]}]
  }
  return $members
}

proc distance_um {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Reorders a chain once the clock tree is built. Its last register stays,
# and its head is the register nearest the scan input's driver, where a later
# clock counts as farther, since the port's hold counts from the mean clock
# arrival. The rest go leaf by leaf of the tree: each next leaf is the
# nearest, where a leaf whose clock arrives later than the current one's, or
# one behind another clock gate, counts as farther. A shift link from a later
# to an earlier clock holds, and one within a leaf holds by the leaf's small
# skew.
proc restitch_by_leaf {block members arrival_of penalty_um_per_ps deadband_ps gate_penalty_um} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set last [lindex $members end]
  set in_net [[[lindex $members 0] findITerm SI] getNet]
  set place [dict create]
  set earliest ""
  foreach inst [lrange $members 0 end-1] {
    lassign [inst_center $inst] x y
    dict set place $inst [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set time [dict get $arrival_of $inst]
    if {$earliest eq "" || $time < $earliest} {
      set earliest $time
    }
  }
  set driver [net_driver $in_net]
  if {$driver ne "NULL"} {
    lassign [inst_center [$driver getInst]] x y
  } else {
    lassign [bterm_center [lindex [$in_net getBTerms] 0]] x y
  }
  set entry [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set best ""
  foreach inst [lrange $members 0 end-1] {
    set cost [expr {[distance_um $entry [dict get $place $inst]]
      + $penalty_um_per_ps * ([dict get $arrival_of $inst] - $earliest)}]
    if {$best eq "" || $cost < $best} {
      set best $cost
      set first $inst
    }
  }

  set leaves [dict create]
  foreach inst [lrange $members 0 end-1] {
    if {$inst ne $first} {
      dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
  }
  set info [dict create]
  dict for {leaf insts} $leaves {
    set sx 0.0
    set sy 0.0
    set times {}
    foreach inst $insts {
      lassign [dict get $place $inst] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      lappend times [dict get $arrival_of $inst]
    }
    set count [llength $insts]
    set gate [clock_gate_of [[[lindex $insts 0] findITerm CLK] getNet]]
    dict set info $leaf [list [list [expr {$sx / $count}] [expr {$sy / $count}]] \
      [expr {[tcl::mathop::+ {*}$times] / $count}] $gate]
  }
  set here [dict get $place $first]
  set time [dict get $arrival_of $first]
  set gate [clock_gate_of [[$first findITerm CLK] getNet]]
  set order [list $first]
  while {[dict size $leaves] > 0} {
    set best ""
    dict for {leaf insts} $leaves {
      lassign [dict get $info $leaf] center leaf_time leaf_gate
      set cost [expr {[distance_um $here $center]
        + $penalty_um_per_ps * max(0.0, $leaf_time - $time - $deadband_ps)
        + ($leaf_gate eq $gate ? 0.0 : $gate_penalty_um)}]
      if {$best eq "" || $cost < $best} {
        set best $cost
        set chosen $leaf
      }
    }
    set rest [dict get $leaves $chosen]
    dict unset leaves $chosen
    while {[llength $rest] > 0} {
      set near ""
      set index 0
      foreach inst $rest {
        set d [distance_um $here [dict get $place $inst]]
        if {$near eq "" || $d < $near} {
          set near $d
          set pick $index
        }
        incr index
      }
      set inst [lindex $rest $pick]
      set rest [lreplace $rest $pick $pick]
      lappend order $inst
      set here [dict get $place $inst]
    }
    lassign [dict get $info $chosen] center time gate
  }
  lappend order $last

  set old {}
  set net $in_net
  foreach inst $order {
    set si [$inst findITerm SI]
    if {[$si getNet] ne $net} {
      lappend old [$si getNet]
      $si disconnect
      $si connect $net
    }
    set net [output_net $block $inst QN]
  }
  set removed 0
  foreach net [lsort -unique $old] {
    if {$net ne "NULL" && $net ne $in_net && [llength [logic_loads $net]] == 0} {
      remove_dead_driver $net
      incr removed
    }
  }
  return [list [llength $order] [llength $old] $removed]
}

# every chain of the block's scan input ports reordered by restitch_by_leaf,
# with each register's early clock arrival from the timer
proc restitch_chains {block penalty_um_per_ps deadband_ps gate_penalty_um} {
  set arrival_of [dict create]
  set by_leaf [dict create]
  set summary {}
  foreach in [ports_matching $block {scan_in*}] {
    set members [chain_members $block $in]
    if {[llength $members] < 3} {
      continue
    }
    foreach inst $members {
      set leaf [[[$inst findITerm CLK] getNet] getName]
      if {![dict exists $by_leaf $leaf]} {
        set pin [sta::db_to_sta_pin [$inst findITerm CLK]]
        dict set by_leaf $leaf [get_property $pin arrival_max_rise]
      }
      dict set arrival_of $inst [dict get $by_leaf $leaf]
    }
    lassign [restitch_by_leaf $block $members $arrival_of $penalty_um_per_ps $deadband_ps $gate_penalty_um] \
      length moved removed
    if {$length != [llength $members]} {
      error "restitch of $in: [llength $members] registers before, $length after"
    }
    lappend summary "$in $length ($moved links moved, $removed buffers removed)"
  }
  return $summary
}
