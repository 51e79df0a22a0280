Top level: south strip, global routing and routing
==================================================

Runs route-36 to route-50 took the top level from placement to global
routing until it routed without overflow, on trial netlists (the RTL of
a81f883 with the pixel writer's changes as they were made, without the
review's fixes of d1cf89c). Route-51 to route-53 took both revisions of
the synthesis of 5223b1f, review fixes included, to GDS. Figures at global
routing are estimates.

Cause
-----

Route-30 (5,205 overflow) had each column's skids and first merge in one
placement region under its southern engine. The merges sat at the foot of
the vertical channel, so all 552 skid bits of a column ran along the strip,
which is 16.2 um tall and has only M2, M4 and M6 across it. Measured at a
cut beside the channel's foot, 300 to 580 nets crossed it.

Steps
-----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - global routing, revision a
   * - route-36
     - skids and merges in twelve slices a column under the drain pins of
       their bits, each merge slot's read multiplexer with its slice
     - 8,733 overflow, east of the channel's foot: synthesis had folded the
       final stage's choice and px_ready's load enable into the east
       merge's read multiplexers, whose selects then fanned out along the
       strip under repair buffers
   * - route-37
     - every read multiplexer with the final stage
     - 16,567: two wires a bit from each merge
   * - route-38
     - the output stage loads through a clock gate (RTL), slices as in
       route-36
     - 15,039, now also over the northern engines: repair buffers for the
       scan pins over the engines had landed at the die's north edge beside
       the engines, reachable only across them
   * - route-39
     - each such pin gets a buffer in the horizontal channel below it, and
       the nets over the engines take no repair
     - 10,007; the north edge is clear
   * - route-40
     - a read multiplexer that also reads the other column stays with the
       final stage
     - 9,208: the east still sent two wires a bit, one from each merge slot
   * - route-41
     - each merge keeps a head and a tail register, and the head drives the
       final stage directly (RTL)
     - 995, at the foot of the vertical channel, where the output
       inverters had been placed above the strip
   * - route-42
     - the ``px_*`` output drivers and the merges' pop logic join the final
       stage's region
     - 19 before repair; 852 after it, with 5,644 hold buffers
   * - route-43
     - top-level hold margin 4 ps
     - 790, still 5,644 hold buffers for 910 endpoints
   * - route-44
     - chains stitched one clock gate's registers after another
     - 700 hold buffers: scan paths between the skid slots' and the intake
       rows' gated trees had needed nearly all the others; setup -147 ps
       on the merges' control, left far from the last-beat bit; 982
   * - route-45
     - the skids' and merges' control and the last-beat bit join the final
       stage's region
     - 656 after repair, which put 4,770 slew and long-wire buffers into
       the strip
   * - route-46
     - repair at global routing mends timing alone
     - 2 edges over; hold -19.6 ps on drain nets into the skid slots,
       which took no buffers
   * - route-47
     - each drain output gets a buffer among its skid registers
     - revision b 32,222: the placement's legalizer had pushed the new
       buffers out of the slices' regions
   * - route-48
     - the regions are dropped before the placement's repair
     - 6 edges one track over (revision b 22); setup +88.1 ps, hold +7.7 ps
   * - route-49, route-50
     - the global router keeps 20%, then 15% of each edge, not 25%
     - 0 (+92.1 ps, +8.1 ps); revision b 4 edges one track over

Route-51 and route-52 (``make REV=a final-top``, ``make REV=b final-top``)
ran the committed flow on the synthesis of 5223b1f: 12 and 1 gcell edges
over by at most two tracks at global routing, which the flow lets through
and counts, then detailed routing with no router violation, the ECO stage and
the GDS merge with the routed engine's GDS.

In route-51 one top-level chain ended on a synchronizer's first stage, which
the floorplan check refused; the stitch had moved the last register back by
one place only, and with chains taken gate by gate the one before it was a
first stage too. The stitch now ends each chain on its last register that is
no first stage. Route-53 repeated revision a from the stitch: no overflow
at global routing, and setup +68.2 ps and hold +9.4 ps extracted. Revision
b's chains were unchanged, so route-52 stands for it.

.. list-table::
   :header-rows: 1

   * - figure
     - revision a (route-53)
     - revision b (route-52)
   * - setup WNS after the tree / at global routing / extracted (ps)
     - +27.1 / +37.2 / +68.2
     - +10.2 / +4.5 / +45.0
   * - hold at global routing / before the ECO / extracted (ps)
     - +7.6 / +7.4 / +9.4
     - +7.5 / +8.2 / +8.9
   * - gcell edges over at global routing
     - 0
     - 1, one track
   * - cells in the ECO (new or resized), nets routed anew
     - 69, 129
     - 108, 206
   * - router violations, DRC markers (check_drc), antenna violations
     - 0, 0, 0
     - 0, 0, 0
   * - cells without fill and taps, design area (um2), utilization
     - 27,843, 103,418, 81%
     - 29,514, 100,454, 83%
