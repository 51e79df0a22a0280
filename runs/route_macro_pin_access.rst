Router access to the accumulator pins
=====================================

Runs route-21 to route-24 took the engine of revision a from its placement
through the clock tree and global routing to detailed routing. Global routing
had no overflow and the engine met timing there (+27.3 ps at the slow
corner), but detailed routing failed at the edge pins of the four
``fakeregfile_128x64`` macros.

Cause and fix
-------------

In route-21 the router found no way into any of the 840 signal pins of the
macros and stopped::

    [ERROR DRT-0073] No access point for lanes[2]...macro/rdata_out[0]
    (fakeregfile_128x64). 840 pins have none ... 840 pins of blocks lie on no
    track of their layer

The pins are 24 nm squares on M4 at a pitch of 144 nm. With the macros flush
with the core's north edge, every pin lay 18 nm off the M4 tracks. The
floorplan now shifts the M4 track grid so that it passes through the pins of
all four macros, which share one phase because they stand in one row; the
macros stay flush with the core.

Route-22 then reached every pin but left 738 violations, all within 0.1 um of
the pins of the left pair (lanes 0 and 1), against none at the right pair::

    Violations left: 340 Metal Spacing on M4, 91 Lef58SpacingEndOfLine on M4,
    90 Lef58EolKeepOut on M4, 70 Short on M4, ...
    Corner Spacing  net:_010857_ net:VDD  (59.396, 78.810) - (59.413, 78.834) M4

The macros' own M4 supply rails end 48 nm inside the pin edge. Where an M5
track crosses a pin, the router enters the pin by a via from M5, whose M4
enclosure comes within the corner and end-of-line spacing of the rail ends.
At the right pair no M5 track crossed a pin, at the left pair all did. Moving
the left pair by whole sites until no M5 track crosses any pin of the pair
(one of 30 or 42 nm past a track, modulo 48 nm, on the site grid) left no
violation (route-24). A shift by one site that still left M5 tracks in the
pins gave 267 violations (route-23).

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - macros (left pair's common edge)
     - pins without access
     - violations after detailed routing
   * - route-21
     - 51.084 um, pins off the M4 tracks
     - 840
     - route stopped
   * - route-22
     - 51.084 um, M4 tracks through the pins
     - 0
     - 738
   * - route-23
     - 51.138 um (one site east)
     - 0
     - 267
   * - route-24
     - 51.246 um (three sites east)
     - 0
     - 0

Revision b's pairs take the same rule (common edges at 52.542 and 154.926
um), and its detailed routing also ended with no violation. The two back-to-back macros of a pair abut,
which the router's checker notes (DRT-9957) but does not mark.
