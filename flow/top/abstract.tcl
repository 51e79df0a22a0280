source [file dirname [info script]]/../common/stage.tcl

read_db $results/final.odb
set block [ord::get_db_block]

# The chip's upper mesh feeds the block on its M9 straps, and the layout has
# no supply pins of its own. For the abstract each M9 strap becomes a shape
# of its net's pin, in this session only.
set top_strap_layer [[ord::get_db_tech] findLayer M9]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no supply net $name"
  }
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial
  set straps 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $top_strap_layer} {
        continue
      }
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $top_strap_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $pin setPlacementStatus FIRM
      incr straps
    }
  }
  if {$straps == 0} {
    error "no M9 strap on $name"
  }
  puts "$name: $straps M9 straps"
}

# As the engine's, the abstract blocks every layer in use over the whole
# block.
write_abstract_lef -bloat_occupied_layers $results/scrubbird_rast.lef
