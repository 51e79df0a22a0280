# Hold repair to a margin that keeps nothing in hand at the ends already
# within it. By default the router also pads every end that meets hold by a
# few picoseconds, which took 1,249 buffers for 35 ends under the margin at
# the top level's global routing, and 641 for 156 at the engine's.
proc repair_hold_to {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}
