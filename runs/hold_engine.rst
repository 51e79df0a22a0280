Hold repair in the engine
=========================

Release 1.0 placed 6,257 (A) and 6,446 (B) hold buffers in the engine's
layout, four times over in the block. This record reads the failing hold
paths before each repair, counts them by class, and gives each fix with its
figures before and after. Release 1.0's figures come from its release
checkout (7af7da3); the classes of 1.0 were counted by running the class
report of ``flow/common/hold.tcl`` on 1.0's placement (``placed.odb``) and
tree (``cts.odb``) with 1.0's stage scripts. The new figures come from the
flow at eeb970f (``make REV=a|b final-engine``), whose cts and global_route
stages write the report themselves (``cts_stitched.hold``,
``cts_before.hold``, ``global_route_before.hold``); the figures after the
fixes are those of the flow at 71426bf, which also keeps the engine's drain
output buffers at their planned size (below).

Classes
-------

An end is counted where its hold slack lies below the repair margin of
10 ps at either corner. A register pair is classed by its clock leaves: the
same leaf net, leaves of one clock gate's tree, or the trees of different
gates (the free tree counts as one). Port classes name the port.

Before repair at the tree, release 1.0:

.. list-table::
   :header-rows: 1

   * - class
     - A, failing
     - A, below 10 ps
     - B, failing
     - B, below 10 ps
     - B, worst
   * - scan link, different gate trees
     - 646
     - 3,588
     - 530
     - 3,713
     - -13.6 ps
   * - scan link, leaves of one gate tree
     - 3
     - 62
     - 5
     - 57
     - -3.5 ps
   * - memory input
     - 274
     - 300
     - 282
     - 286
     - -28.5 ps
   * - input port ``rec_data``, ``rec_kind``
     - 114
     - 114
     - 114
     - 114
     - -26.5 ps
   * - input port ``scan_in``
     - 8
     - 8
     - 8
     - 8
     - -26.1 ps
   * - data, different gate trees
     - 17
     - 77
     - 0
     - 82
     - +0.6 ps
   * - data, leaves of one gate tree
     - 0
     - 8
     - 0
     - 11
     - +4.8 ps
   * - total
     - 1,062
     - 4,157
     - 940
     - 4,272
     -

The repair then inserted 5,284 (A) and 5,446 (B) buffers. At global
routing, before its repair, no end failed and 279 (A) and 306 (B) lay below
the margin, 193 and 188 of them scan links across gate trees; that repair
inserted 948 (A) and 1,000 (B) buffers, three or more for each end.

Causes
------

*Scan links across gate trees.* The chains were stitched by place after
global placement, before any tree existed, in serpentine strips that cross
the engine's 40 clock gates' regions. A link from a register under one gate
to one under another fails by the skew between the trees and the derate on
their uncommon paths. The worst in B, at FF::

    107.4 ^ window.slots[3].mask[82]$_DFF_P_/CLK          payload_gate tree
    137.5 v window.slots[3].mask[82]$_DFF_P_/QN
    137.6 v lanes[1].lane_unit.issued[21]$_SDFF_PP0_/SI
    140.2 ^ lanes[1].lane_unit.issued[21]$_SDFF_PP0_/CLK   issue_gate tree
      8.0   clock uncertainty
     -3.2   clock reconvergence pessimism
      6.2   library hold time
    -13.6   slack (VIOLATED)

The scan flop's clock to ``QN`` (30 ps) covers its ``SI`` hold and the
uncertainty with about 16 ps to spare; a capture clock later by more than
that fails. A link within one leaf has no such skew, and not one such link
came below the margin.

*Memory inputs.* The accumulators' register files need 50 ps of hold at
their inputs. Their clock buffer hung off the net that feeds the nearest
register leaf, and with the memory's 25 fF clock pins it clocked the memory
about 30 ps after the registers that feed it::

    113.8 ^ lanes[0].lane_unit.write_word14[58]$_DFF_P_/CLK
    172.4 v lanes[0].lane_unit.accumulator.regfile_128.macro/wdata_in[58]
    146.1 ^ lanes[0].lane_unit.accumulator.regfile_128.macro/wclk
     50.0   library hold time
    -28.5   slack (VIOLATED)

*Link inputs.* The link's inputs have a minimum delay of 0 from the mean
clock arrival. Their registers sit behind the link's clock gate, which the
tree builder hung two levels deeper than the other gates, so that they are
clocked 27 ps after the mean at FF::

    107.3   reference pin coverage.s2_sa[0]$_DFF_P_/CLK (mean arrival)
    121.7 v beat_data[108]$_DFF_P_/D, through the port's buffer
    134.7 ^ beat_data[108]$_DFF_P_/CLK    behind gate_link.u_icg
    -26.5   slack (VIOLATED)

The scan inputs have the same budget, and the head of each chain was
whichever register lay at the strip's end.

*Padding at global routing.* With a positive margin the repair also pads
ends that meet the margin narrowly. At 1.0's global routes, 306 ends (B)
below the margin took 1,000 buffers; on the new tree 156 ends took 641,
spread over 647 different loads.

Fixes
-----

Each fix is in the cts stage (``flow/engine/cts.tcl``), with settings in
``flow/common/plan.tcl``.

* Reorder each chain by leaf once the tree is built (``restitch_chains``).
  The chain keeps its registers, its scan ports and its last register, so
  the 1,500-register limit holds and only ``SI`` connections change. Its head
  is the register nearest the scan input's buffer, where each picosecond of
  later clock counts 5 um farther. The rest go leaf by leaf, the next leaf
  the nearest, where a leaf clocked more than 5 ps later counts 5 um farther
  a picosecond and one under another gate 20 um farther, so that links pass
  from later clocks to earlier ones.
* Clock each memory from two buffers up the tree from the nearest register
  leaf (``macro_clock_levels``).
* Move a clock gate's clock pin up the free tree, one buffer at a time, where
  its registers capture inputs and the move lowers the summed hold shortfall
  of the whole engine while setup keeps 20 ps (``raise_gates_for_inputs``).
  In B the link's gate moved one level; a second level would have made the
  link registers' own loads fail. In A no move lowered the shortfall.
* Repair only the ends below the margin, at the tree and at global routing,
  with the router's option for that in the make include.
* The margin stays 10 ps: over 12,726 ends of 1.0's engine B within 30 ps,
  sign-off's extracted hold came out up to 8.6 ps below the flow's estimate
  on the placement and up to 9.9 ps below it on global routes (4.4 ps among
  ends the global routes gave under 13 ps).
* The engine's global routing adjustment goes from 0.25 to 0.1: at 0.25, 0.2
  and 0.15 single gcell edges came out one track over, at an accumulator's
  pin edge and where two gates' root nets cross a channel, each with raw
  tracks free.

After the fixes, before repair at the tree:

.. list-table::
   :header-rows: 1

   * - class
     - A, failing
     - A, below 10 ps
     - B, failing
     - B, below 10 ps
   * - scan link, different gate trees
     - 17
     - 133
     - 21
     - 156
   * - scan link, leaves of one gate tree
     - 0
     - 11
     - 0
     - 14
   * - memory input
     - 0
     - 16
     - 0
     - 14
   * - input port ``rec_data``, ``rec_kind``, ``rst_n``
     - 115
     - 115
     - 113
     - 115
   * - input port ``scan_in``
     - 8
     - 8
     - 8
     - 8
   * - data, different gate trees
     - 27
     - 75
     - 73
     - 176
   * - data, leaves of one gate tree
     - 0
     - 20
     - 4
     - 12
   * - total
     - 167
     - 378
     - 219
     - 495

The link inputs remain the largest class, at one or two buffers an end. The
data class across gate trees grew: with the drain buffers kept, B's tree
came out with its gates' subtrees further apart (a mean skew of 43 ps on
those ends, against 29 ps at eeb970f), its worst end at -32.1 ps, and no move
of a gate up the tree lowered the shortfall there. At global routing, before
its repair, no end failed in either revision, and 162 (A) and 184 (B) lay
below the margin.

The engine's drain outputs (``drn_*``) leave through buffers that the
global placement stage puts at the ports at BUFx6f. Repair had taken all 277
down to BUFx2, and in the block a north engine's drain output, which runs
over a south engine on M7 where no buffer can stand, drove 46 fF at 0.39 ns
of slew against the limit of 0.32 ns. These buffers are now held at their
size.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - A, 1.0
     - A, now
     - B, 1.0
     - B, now
   * - hold buffers at the tree
     - 5,323
     - 635
     - 5,474
     - 816
   * - hold buffers at global routing
     - 973
     - 61
     - 1,020
     - 200
   * - hold buffers in the final layout
     - 6,257
     - 696
     - 6,446
     - 984
   * - flow's setup slack at the tree
     - +39.7 ps
     - +27.1 ps
     - +35.6 ps
     - +29.3 ps
   * - flow's final setup and hold slack
     - +46.1, +7.0 ps
     - +30.3, +6.3 ps
     - +47.0, +8.0 ps
     - +34.7, +6.7 ps
   * - sign-off's setup and hold slack
     - +54.2, +7.0 ps
     - +36.1, +5.4 ps
     - +52.9, +6.7 ps
     - +41.2, +7.9 ps

Sign-off's figures for the new layouts come from ``signoff run
signoff/rast_engine.toml --only slack,electrical`` at 71426bf, both groups
passing. The counts of hold buffers are the cells named ``hold*`` in each
final DEF. Setup lost 12 to 18 ps against 1.0 at sign-off; the worst paths
are now in the coverage unit's divider (A) and a lane's scaling (B), and
were not traced further. At eeb970f, before the drain buffers were held,
the engine had 657 (A) and 692 (B) hold buffers and sign-off read
+39.6/+6.5 ps (A) and +56.5/+6.3 ps (B).
