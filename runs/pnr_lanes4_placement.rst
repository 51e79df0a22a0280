Placement at four lanes
=======================

The RTL moved to LANES = 4 and to eight scan chains an engine (40 scan ports).
Both levels and both revisions then ran from their new synthesized netlists
(engine 67,419 cells, 10,662 registers; top level 18,975 cells, 9,880
registers) with the committed func constraints, through the whole flow to
the placed stage. Timing is as in the first placement record: slow corner,
ideal clocks, estimated wires, 5% derates and 30 ps of setup uncertainty; the
top level's figures rest on the engine's timing view and the memories'
typical views and are estimates.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - item
     - revision a
     - revision b
   * - die (um)
     - 504.90 x 252.45
     - 504.90 x 239.49
   * - engine die (core) (um)
     - 202.23 x 113.13 (200.07 x 110.97)
     - 207.25 x 106.65 (205.09 x 104.49)
   * - engine starting utilization
     - 50.0%
     - 51.8%
   * - hub width (um)
     - 90.45
     - 80.41
   * - horizontal channel bottom (um)
     - 129.33
     - 122.85

Revision b takes 48 rows (12.96 um, 5% of the height rounded up to an even
row count) off the north edge, each engine row 6.48 um, and moves 10.04 um
from the hub to the engines.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - level
     - WNS (ps)
     - TNS (ps)
     - placed utilization
     - instances placed
     - scan chains
   * - pnr-13
     - engine, a
     - +45.0
     - 0.0
     - 50.9%
     - 70,587
     - 8, 1,332 to 1,333
   * - pnr-14
     - engine, b
     - +56.1
     - 0.0
     - 52.7%
     - 70,473
     - 8, 1,332 to 1,333
   * - pnr-15
     - top, a
     - -498.1
     - -5,040.1
     - 80.8% (engines included)
     - 26,436
     - clk 7, 1,392 to 1,393; hclk 1, 135
   * - pnr-16
     - top, b
     - -477.6
     - -1,382.1
     - 82.6% (engines included)
     - 26,397
     - clk 7, 1,392 to 1,393; hclk 1, 135

The floorplan check passed in both revisions (revision b's west, south and
east pins at revision a's positions, north pins in revision a's order), and
so did sign-off's early run on the placed top level of revision a (lock,
placement with the taps of all 22,230 cells, constrained, exceptions, sdc).

The engine meets the target of -47 ps with margin. Its worst paths:

.. code-block:: text

   rev  slack_ps  depth  startpoint                                endpoint
   a    45.0      24     coverage.rows[1].row_unit.root_first[2]   coverage.rows[1].row_unit.u_product[16]
   a    49.0      26     lanes[2].lane_unit.quadratic7[1]          lanes[2].lane_unit.falloff8[3]
   b    56.1      22     lanes[2].lane_unit.scaled_y6[1]           lanes[2].lane_unit.quadratic7[13]

The top level misses it on the core reset and on core_busy, which go back to
the RTL (see the first placement record):

.. code-block:: text

   rev  slack_ps  depth  startpoint                  endpoint
   a    -498.1    15     u_reset_sync.q              u_parambuf.macro_ce[*] (4 endpoints)
   a    -445.8    14     u_reset_sync.q              u_parambuf.half_we[*]
   a    -436.1    14     u_reset_sync.q              u_intake.entries_left[*]
   a    -32.2            u_reset_sync.q              px_valid
   a    -12.4            u_dispatch.state[*]         core_busy
   b    -477.6    14     u_bcast.busy[3]             core_busy
   b    -84.3     10     u_reset_sync.q              u_pixwr.g_skid[*].u_skid.slot_open[*]

Every failing endpoint of both revisions starts at u_reset_sync.q or ends at
core_busy. No drain, broadcast or scan path fails.
