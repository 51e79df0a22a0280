The block's edges, supply pins and px_ready for release 1.2
============================================================

Release 1.1's block failed ``make check-gds`` in both revisions, and its
revision B lost setup slack to ``px_ready``'s hold delay. This record traces
the overhangs and the delay, gives the changes to the block's floorplan,
power grid, hold repair and global routing, and the figures of each. Stage
figures are the flow's estimates from trial builds of both revisions on
this machine, which reproduce release 1.1's layouts exactly at 6101c4b (the
same hold buffer counts, 398 and 495, and final slacks as its record run).

Overhangs
---------

In release 1.1 the block's core equalled its die, so the rows at the north
and south edges and the grid's stripes ran to the outline. The sources of
each shape beyond the outline, read from the kit's cell GDS and release
1.1's final DEF:

.. list-table::
   :header-rows: 1

   * - shape
     - beyond its row or the core
     - edges
   * - cells' layer 10 (every cell, decaps included)
     - 22 nm above and below the row
     - north, south
   * - M1 and M2 rails
     - 9 nm, half their width
     - north, south
   * - M5 stripes' ends, over the vias to the outer rails
     - 23 nm (the stripes start at y = -0.023 um)
     - north, south
   * - ``FILLERxp5``'s label on layer 3/251
     - 48 nm past its 54 nm width (its GDS cell is 102 nm wide)
     - east

The core now stands two rows (0.54 um) inside the die at the north and
south edges and ten sites (0.54 um) at the west and east. One row would
clear every overhang; two keep each row's orientation and each rail's net
where they were, since the rails repeat every two rows. The engines and
the hub memories keep their places at the die edges, and are placed through
the database, since the macro placer keeps macros inside the core. The
grid's offsets are given from the die's origin and converted to the core's,
so every M5 to M9 strap stays where release 1.1 had it. Only the straps
that the set-back cuts off at the edges are gone (M5 at x = 0.300 and 0.492
um, M6 at y = 0.513 and 0.897 um, and in A the M6 strap at y = 251.997 um).

The block's supply pins were declared in its DEF without shapes, and the
abstract gave the M9 straps as pins in its own session only. The power grid
now makes the M9 straps pins of VDD and VSS (``define_pdn_grid -pins M9``),
so the DEF, the GDS and the abstract carry the same 99 shapes (49 VDD, 50
VSS) with their labels.

.. list-table::
   :header-rows: 1

   * - ``make check-gds``, block
     - release 1.1
     - trial build
   * - outline
     - 23 nm over north and south, 48 nm over east
     - inside
   * - pin shapes found with labels
     - 588 of 687
     - 687 of 687

The floorplan check now holds the block's rows to the set-back (0.540 um on
every side in both revisions), with a fixture that moves one row to the
west edge and must fail.

px_ready
--------

Before the hold repair at the tree, ``px_ready`` misses hold at three to
five registers of the output stage (``tile_sent``, ``locked``,
``px_valid``, and in A ``last_served`` and ``locked_side``), while the merge
units that the same port feeds need its setup. The port's net is held, so
the repair put its delay cells on the net after the port buffer, ahead of
the fork, and every branch carried them. Whether it did so turned on the
layout: in release 1.1 only B's did, and with the set-back A's did too.

Each hold repair of the block (at the tree, at global routing and in the
routed ECO) now starts with ``delay_failing_branches``: every input port
whose net forks to ends that miss the hold margin and ends that don't gets
one of the kit's delay cells before each missing end, grown from HB1xp67 to
HB4xp67 until the end meets the margin. The repair then has nothing left
on the shared net.

.. list-table::
   :header-rows: 1

   * - flow's setup, block on release 1.1's engine
     - A, set-back only
     - A, with branch delays
     - B, set-back only
     - B, with branch delays
   * - after the tree
     - +13.5 ps
     - +97.6 ps
     - +20.3 ps
     - +87.9 ps
   * - final
     - +47.4 ps
     - +102.6 ps
     - +35.8 ps
     - +108.0 ps

With release 1.2's engine the repair at global routing put ``px_ready``'s
cells ahead of the fork again (final setup -0.5 ps in A, -7.6 ps in B), so
the branch delays run before every hold repair.

Link inputs
-----------

The minimum delay of the link inputs (``gl_*``) counts from the mean clock
arrival, and their capture registers sat 5 to 12 ps after it, so each of
about 130 took two or three delay cells at the tree (330 hold cells before
195 pins at the tree in A with the final engine). After the design repair at the tree the
leaf buffers of those registers now climb the free tree one buffer at a
time, in up to three rounds, while the block's hold shortfall against the
margin falls, no setup end falls further below zero and the worst setup
keeps 20 ps or its own figure (``raise_leaves_for_inputs``). In A the
shortfall fell from 8,451 to 3,379 ps over 22 moves of 9 leaves, and the
tree stage put 229 hold cells before 217 pins. The registers are clocked
earlier than the rest, so the flow's skew across the hierarchy on its own
extraction rose to 88.7 ps in A and 72.1 ps in B, under the limit of 100
ps.

Global routing
--------------

Release 1.1 started detailed routing with up to two gcell edges one track
over. Its layouts built again here leave one such edge, in B, at (287.3,
15.4) to (287.9, 16.0) um, the strip's top under the corner of engine 0 at
the foot of the vertical channel, where eleven nets climb to M7 to cross the
engine. Eight of them are driven by setup repair's rebuffers. With the
branch delays the strip under the engines holds 97 of those rebuffers in B
instead of 194 (trial build on release 1.1's engine).

Trial builds on release 1.2's engines left single edges one track over in
three places. On an earlier engine, A's edge lay in the strip at (234.8,
8.6) um, crossed by the level-0 net of a clock gate's tree, which the tree
builder routes at double spacing. On the final engine with that rule, B's
lay in the horizontal channel at (129.4, 124.8) um, crossed by a net of the
free tree. Without the raised leaves, B's lay where release 1.1's had. The
block's tree is now built without the rule (``-apply_ndr none``), and its
nets keep the layers' own spacing. The layer adjustment stays at 0.14. On
the final scripts neither revision leaves an edge over, and the global
routing stage of the block now stops on any overflow, as the engine's
does.

Results
-------

The trial build of the scripts of 5887973, engine and block, in both
revisions (flow's estimates, final figures on the flow's extraction):

.. list-table::
   :header-rows: 1

   * - figure
     - A, release 1.1
     - A, 5887973
     - B, release 1.1
     - B, 5887973
   * - block's setup after the tree
     - +84.2 ps
     - +78.5 ps
     - +6.5 ps
     - +75.3 ps
   * - block's final setup and hold
     - +89.3, +7.2 ps
     - +106.9, +7.1 ps
     - +31.3, +7.1 ps
     - +46.4, +7.1 ps
   * - hold cells, top level
     - 398
     - 384
     - 495
     - 821
   * - gcell edges over after global routing
     - none
     - none
     - one
     - none
   * - placed cells of the block, engines four times
     - 305,321
     - 306,805
     - 308,664
     - 308,335
   * - SLVT share, engine and top level
     - 1.4%, 4.1%
     - 7.6%, 3.3%
     - 1.6%, 3.6%
     - 7.5%, 3.2%

Revision B of the top level misses release 1.1's count of hold cells. Its
tree came out with the gated subtrees of the pixel writer and the
dispatcher later than the free tree: before the repair at the tree 118
register ends across gate trees missed hold (worst -6.8 ps), and the repair
put 562 cells before 549 pins. Each change to the engine's views or the
block's tree in the trial builds moved this figure between 311 and 855
with no trend that a setting could follow, and no build met both
revisions' counts with an engine that signs off. One more try moved the clock
gates of registers that miss hold from other gate trees up the free tree,
under the rules of the raised leaves: in B three moves (the broadcast's and
the parameter buffer's write gates) took the tree stage's hold cells from 562
to 462, but global routing then found 117 ends across gate trees below zero
again (worst -14.1 ps, the merge units' tail gates against the skids) and
the final layout carried 824. It was left out. The cause lies in how the
tree builder balances gated against free branches at the top level, and in
how far the gated subtrees' arrival on the global routes departs from the
tree's estimate, neither of which was changed here.

Not run
-------

Sign-off's figures for these layouts come from the record run. The cause of
the 1.1 hot spot was traced in one of its two revisions only, and A's
second edge of release 1.1 did not recur here.
