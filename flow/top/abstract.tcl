source [file dirname [info script]]/../common/stage.tcl

read_db $results/final.odb
set block [ord::get_db_block]

# The chip's upper mesh feeds the block on its M9 straps, which the power
# grid made the supply pins.
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no supply pin $name"
  }
  set straps 0
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M9"} {
        incr straps
      }
    }
  }
  if {$straps == 0} {
    error "no M9 shape on supply pin $name"
  }
  puts "$name: $straps M9 straps"
}

# As the engine's, the abstract blocks every layer in use over the whole
# block.
write_abstract_lef -bloat_occupied_layers $results/scrubbird_rast.lef
