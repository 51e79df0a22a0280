Top-level clock trunk and global routing
========================================

Runs route-26 to route-32 built the clock of the top level of revision a on
the routed engine's views (its abstract and its SS and FF timing views with
the engine's own tree) and took the top level to global routing. Figures are
at the placement or global-route estimate, with the memories' typical views,
so they are estimates.

Trunk
-----

The script finds the clock port, the four engine clock pins and the channel
centre lines from the engines' outlines, and lays BUFx16f buffers at most
60 um apart: eight from the corner pin east along the south strip (y 8.1 um)
and north up the vertical channel (x 297.7 um) to the channel crossing
(y 134.3 um), then two along each horizontal branch of 106.1 um to a buffer
between the two engine pins that face each other across the channel.

Four ways of clocking the top level's own 9,774 sinks were tried.

.. list-table::
   :header-rows: 1

   * - run
     - clock
     - result at the slow corner
   * - route-26
     - tree builder alone, no trunk, strip regions kept
     - latency 236 to 810 ps, 347 ps slew at registers, hold -320 ps
   * - route-27
     - tree builder alone, strip regions dropped
     - latency 213 to 416 ps, engine pins at 196 ps
   * - route-28
     - trunk, own sinks on a tap at the crossing, a tree for each gated net
     - registers 270 to 644 ps, gated trees 95 ps against 230 ps ungated
   * - route-29
     - trunk, own sinks left on the port, tree builder balances them
     - registers and engine registers 430 to 515 ps

In route-26 the tree builder placed no buffer inside the pixel writer's
placement regions in the south strip (75 clock buffers in the strip, all west
of the engines); the skid trees hung from buffers in the channels, 115 um
away over the engines::

    [WARNING CTS-0915] ... The worst is at clknet_leaf_8__11622_:
    slews of 347 and 342 ps, a pulse of 445 ps.

The regions have done their work once the cells are placed, so the tree stage
now drops them first, after which the tree builder alone gives a sound tree
(route-27) that takes the engines' insertion delay into account. With the trunk and a tap for the own sinks
(route-28), each clock gate's net became a tree of its own that is not
balanced against the rest. Route-29 keeps the own sinks on the port's net
beside the trunk's first buffer, and the tree builder then balances them
against the trunk and the engines' insertion delay from their views. Its
figures at the CTS stage (derated, early against late, without CRPR):

.. list-table::
   :header-rows: 1

   * - corner
     - engine clock pins
     - all registers, engines' included
     - spread
   * - SS
     - 318 ps
     - 429.8 to 514.9 ps
     - 85.1 ps
   * - FF
     - not read
     - 288.6 to 352.4 ps
     - 63.8 ps

Setup is +81.7 ps and hold +4.8 ps at that stage. This is inside the limits
of 600 ps of insertion and 100 ps of skew across the
hierarchy, and the engine pins are inside their 350 ps share. It rests on the
engine's view, not on flat timing of both routed levels, which was not run.

Global routing
--------------

Route-30 stopped at global routing. Overflow stays in the south strip, 5,205
at the stock adjustment of 0.25, and 300 with 0.1 on every layer (route-31)::

    M2  ... 3 / 0 / 1741    M4  ... 3 / 0 / 2157    M6  ... 2 / 0 / 1305
    Tightest area (270.2, 9.1) (272.5, 11.4) um: 115% of what detailed
    routing can fill

Almost all congested cells lie at x 240 to 340 um, where both merge stages
(x 242 to 271 and 324 to 355 um) take the 552 bits of their two skids and the
final stage takes both merges, all on the three horizontal layers of a strip
16.2 um tall under the engines. A wider middle region for the final stage
(120 um in place of 50) made it worse (28,723, route-32). The fix belongs to the
floorplan: merges spread bit by bit along the strip among their skids, or a
taller strip.

All 23 setup misses at global routing (worst -168.2 ps, TNS -1,047 ps) are
scan ports in func, which keep 40% of the period outside the block at both
levels: ``scan_in[20] -> u_engine2/scan_in[4]`` (-168.2 ps) from a north pin
over an engine to the engine's pin at the channel, and
``scan_in[37] -> u_pixwr...stored[70]/SI`` (-74.9 ps) from the north edge to
the south strip. Every functional path meets timing. Hold is +9.8 ps.

Revision b behaves alike (route-34, route-35): +55.7 ps after the tree,
and at global routing -113.1 ps (TNS -578.2 ps, all on scan ports), hold
-1.5 ps and an overflow of 4,901 in the same part of the strip.

Not run: detailed routing, extraction, fill and GDS of the top level, and
flat timing across both levels.
