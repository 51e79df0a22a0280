First placement of both levels and revisions
============================================

The engine ran from the synthesized netlist of the RTL as of 23:16 (LANES = 8,
98,594 cells, 15,948 registers) through floorplan, grid, scan swap, global
placement, scan stitch, repair_design and detailed placement, in both
revisions, with the committed func constraints. The top level ran the same
stages on its netlist of 23:11 (18,853 cells, 9,865 registers) with each
revision's engine abstract and slow-corner timing view. Timing is the func
mode at the slow corner with ideal clocks, estimated wires, 5% derates and
30 ps of setup uncertainty. Top-level figures rest on the engine's timing view
and on the typical-only views of the memories, so they are estimates. No clock
tree, global route or hold repair was run.

Sizes
-----

The engine core is sized at 50% from the synthesized cell area after the scan
swap (16,718.5 um2 with the eight accumulator macros), and the die follows
from the 2:1 outline with a 90 um hub. The engine is 2.6 times the planned
area of 27,000 cells, so the die is 600 um wide instead of 384.

.. list-table::
   :header-rows: 1

   * - item
     - revision a
     - revision b
   * - die (um)
     - 599.94 x 299.97
     - 599.94 x 284.85
   * - engine die (core) (um)
     - 250.34 x 136.89 (248.18 x 134.73)
     - 255.37 x 129.33 (253.21 x 127.17)
   * - engine starting utilization
     - 50.0%
     - 51.9%
   * - hub width (um)
     - 89.26
     - 79.22
   * - horizontal channel bottom (um)
     - 153.09
     - 145.53
   * - south strip, channels (um)
     - 16.2, 9.99, 9.99
     - 16.2, 9.99, 9.99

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
   * - pnr-09
     - engine, a
     - +9.3
     - 0.0
     - 51.1%
     - 104,702
   * - pnr-10
     - engine, b
     - -3.7
     - -3.7
     - 53.1%
     - 104,910
   * - pnr-11
     - top, a
     - -567.0
     - -637.8
     - 82.5% (engines included)
     - 26,557
   * - pnr-12
     - top, b
     - -535.8
     - -1,574.0
     - 84.0% (engines included)
     - 26,634

Global placement ended at an overflow of 0.096 to 0.099 on every level. Both
engines meet the placement target of -47 ps. The top level misses it on a few
endpoints (3 in revision a), the worst by far on core_busy. The worst paths:

.. code-block:: text

   level   slack_ps  depth  startpoint                              endpoint
   eng a   9.3       25     lanes[6].lane_unit.scaled_x6[3]         lanes[6].lane_unit.quadratic7[14]
   eng a   11.1      27     lanes[7].lane_unit.alpha13[2]           lanes[7].lane_unit.product_low14[15]
   eng b   -3.7      31     coverage.s1_a[6]                        coverage.s1_divide[43]
   eng b   0.9       27     lanes[0].lane_unit.sheared4[19]         lanes[0].lane_unit.scale_x_low5[17]
   top a   -567.0    14     u_intake.batch_closed[0]                core_busy
   top a   -53.2     8      u_reset_sync.q                          px_valid
   top a   -17.6     6      u_ahb.mirror_hold[59]                   scan_out[25]
   top b   -535.8    16     u_intake.batch_closed[0]                core_busy
   top b   -112.6    6      u_reset_sync.q                          px_valid
   top b   -91.3     14     u_reset_sync.q                          u_pixwr.g_skid[1].u_skid.read_ptr[0]
   top b   -88.6     11     u_reset_sync.q                          u_engine3/rst_n

Earlier placements of the same top level (pnr-04, pnr-08) failed on the
synchronized core reset by up to -507.6 ps (18 cells deep, at
u_engine3/rst_n). These paths are structural and go back to the RTL:

* core_busy gathers the busy flags of the intake, dispatcher, engines and
  pixel writer, from the hub to the south strip, into one register in one
  cycle. In pnr-11 the register stood at the foot of the vertical channel and
  the path ran from (62, 169) um in the hub.
* px_valid is its register ANDed with the core reset, not a bare register.
* The synchronized core reset leaves one register and reaches about 10,000
  registers and all four engine rst_n pins in one cycle. It needs a register
  stage per unit and per engine.

Other findings
--------------

* The top level's own clk chains mostly end in the hub, while their scan_out
  pins are spread over the engines, so a func-mode scan_out path costs up to
  43 ps (17.6 ps in pnr-11). Pins for these chains nearer the hub would remove
  it.
* Scan: 15,948 engine registers on the six engine chains give 2,658 each,
  over the limit of 1,500 (11 chains needed); the top's 9,730 clk registers
  give 1,622 on six chains (7 needed). The chains are stitched and the
  floorplan check fails ``chains``.
* check_setup lists u_reset_sync.first/D as unconstrained. A set_max_delay
  times it, as sign-off's early run also finds, so the flow takes it as
  constrained.
* sign-off's early run passed on the placed engine and on the placed top
  level of revision a (lock, placement with all taps judged, exceptions,
  constrained and sdc); see the taps record.
