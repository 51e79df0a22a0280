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

# Wire estimates that foretell extraction from the kit's rules file. By
# default the router's estimates go by set_wire_rc and set_layer_rc alone,
# and those of revision B's block tree put the merge stage's tail gate 9 ps
# early against the routed wires; the repairs on them then needed 1,069 hold
# cells, against 355 on the rules' estimates.
proc estimate_from_rules {rules} {
  set_extraction_rules_file $rules
}

# Slew, capacitance and fanout repair alone. By default the router also
# buffers nets into and over hardened blocks for sharper edges against
# switching neighbours, which no limit of the project asks for: in the block's
# routed ECO that took 1,984 buffers in 1,761 nets of revision B, whose wires
# were routed anew, and setup from +101 ps to -22 ps.
proc repair_limits {} {
  set_signoff_parts -noise_cures 0
  repair_design
}
