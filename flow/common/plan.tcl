set row_height 0.270
set site_width 0.054

# engine
set engine_utilization(a) 0.50
set engine_utilization(b) 0.55
set engine_margin_rows 4
set engine_margin_sites 20
set engine_macro_master fakeregfile_*
set engine_macro_halo 1.08
set engine_pin_layer M5
set engine_layers {M1 M6}
set engine_supply_pin_layer M6

# Engine outputs drive wires that cross a whole engine at the top level, so
# each gets a strong buffer at its pin.
set engine_output_buffer BUFx6f_ASAP7_75t_L

# top level
set hub_width 90.0
set hub_cut 10.0
set strip_rows 60
set channel_rows 37
set channel_sites 185
set north_cut_share 0.05
set top_layers {M1 M7}
# The rows and the grid stand back from the die edges. The kit's cells reach
# 22 nm above and below their rows and a filler's label 48 nm past its width,
# the rails half their width past the row, and the M5 straps 23 nm past the
# last rail. Two rows keep each row's orientation and each rail's net where
# they were, and ten sites make the same distance at the sides.
set top_setback_rows 2
set top_setback_sites 10
set top_macro_halo 1.08
set engine_orientation {u_engine0 MX u_engine1 R180 u_engine2 R0 u_engine3 MY}
set parambuf_master fakeram_256x128
set tilelist_master fakeram7_256x32
set west_pin_layer M4
set north_pin_layer M5
set south_pin_layer M5
set over_engine_pin_layer M7
set px_span 40.0
set west_pin_share 0.5
set pin_edge_margin 2.0
set hub_bands {intake 0.15 spine 0.55 dispatch 0.2 gap 0.1}
# top-level straps on M7, which the pins over the engines keep clear of
set m7_strap {width 0.544 spacing 0.544 pitch 10.8 offset 2.0}

set pin_sides {
  west  {gl_*}
  south {px_* clk rst_n}
  north {h* irq scan_*}
  east  {}
}

# Scan chains follow the ports: each engine's own in engine order, then the
# top level's clk chains and, last, its hclk chains.
set chain_limit 1500
# Chain 39 is the hclk domain's. The clk domain's chains take 32 to 38 and,
# from 40 on, those that the pixel writer's merge queues added.
set hclk_chain_ports {39}

# taps: the stock spacing, and the reach that the row fill holds every point
# to, 3 um inside the kit's rule of 30 um
set tap_distance 25.0
set tap_reach 27.0

# Clock trees are estimated on M5, where they are routed, rather than on the
# kit's mean clock wire, which has over twice its resistance.
set clock_wire_layer M5
set clock_buffer BUFx12f_ASAP7_75t_SL
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set timing_corners {SS FF}
# The engine's hold margin: over 12,726 endpoints of release 1.0's engine in
# revision b, sign-off's extracted hold came out up to 9.9 ps below the
# flow's estimate on global routes, 8.6 ps below that on the placement.
set hold_margin 10.0
# The engine's setup repair changes cells only on paths below this margin.
# Sign-off's extracted setup came out 15 to 25 ps above the flow's estimate
# at the tree, so paths under 40 ps there are those that would end near
# release 1.0's sign-off slack of +52.9 ps.
set engine_setup_margin 40.0
# the kit's delay cells, each worth two or three buffers, for the engine's
# hold repair alone
set engine_hold_delay_cells {HB*xp67_ASAP7_75t_L}
# The engine's chains are reordered by leaf after the tree: a leaf whose clock
# comes later counts 5 um farther a picosecond beyond 5, and one behind
# another clock gate 20 um farther.
set restitch_penalty 5.0
set restitch_deadband 5.0
set restitch_gate_penalty 20.0
# The engine's memories take their clock two buffers up the tree from the
# nearest register leaf, since their inputs need 50 ps of hold.
set engine_memory_clock_lift 2
# Hold uncertainty at the engine's memory clock pins in its repairs, against
# 8 ps at its registers: on the memories' write inputs sign-off read hold
# 2.5 ps under zero where the flow left 0.1 ps.
set memory_hold_uncertainty 13.0
# A clock gate moves up the tree for inputs' hold only while setup keeps this.
set gate_setup_floor 20.0
# Without padding, hold is repaired to a margin that covers the estimate's
# optimism against sign-off's extraction at the fast corner, 5 ps at the
# 99th percentile on placement and global routes, and after routing the
# flow's own extraction's, 7 ps at most at either corner.
set top_hold_margin 5.0
# global routing's allowance among the pixel writer's slices, and the
# bands' margin of about one gcell into the engines' edges
set slice_overflow_limit 150
set stray_overflow_limit 2
set channel_edge_margin 2.4
set top_eco_hold_margin 7.0
set top_hold_delay_cells {HB*xp67_ASAP7_75t_L}
# Sign-off holds port registers within 5% of the period (47.2 ps) of the mean
# clock arrival at SS, and the flow's offsets after the tree came within 5 ps
# of sign-off's.
set top_port_skew_bound 35.0
# In the routed ECO a forked input's delay cells aim further: sign-off
# derates the capture clock by 5%, some 17 ps of the block's insertion at FF,
# and an input port's path shares no clock with it to give back.
set top_branch_hold_margin 20.0
set top_branch_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
# The memories are clocked from this many levels above their own leaves.
set top_memory_clock_lift 3
set memory_masters {fakeram* fakeregfile*}
set port_buffer BUFx4_ASAP7_75t_L
set trunk_step 60.0

# routing: at 0.25, 0.2 and 0.15, single gcell edges came out one track
# over, at an accumulator memory's pin edge and where two clock gates' root
# nets, with their double spacing, cross a channel, each with raw tracks free;
# 0.1 leaves detailed routing a tenth of every edge
set routing_adjustment 0.1
set filler_masters {}
foreach vt {L SL} {
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_masters ${size}_ASAP7_75t_$vt
  }
}
