# Hold repair to a margin that keeps nothing in hand at the ends already
# within it. By default the router also pads every end that meets hold by a
# few picoseconds, which took 1,249 buffers for 35 ends under the margin at
# the top level's global routing, and 641 for 156 at the engine's.
proc repair_hold_to {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}

# Setup repair that changes only cells on paths below the margin, a few at a
# time, each step timed. By default the router sizes the whole design
# together before detailed routing and keeps the result whenever the worst
# slack does not end below where it began, which in the engine moved about
# 4,000 cells from SLVT to LVT on paths that met.
proc repair_setup_to {margin} {
  repair_timing -setup -few_cells -setup_margin $margin
}
