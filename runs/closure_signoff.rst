Closure: one clean sign-off run of every level
==============================================

Route-65 to route-68 are one run of ``make signoff SIGNOFF_FLAGS=--record``
in a clean checkout of fccc85b with an empty ``build/``. It synthesized both
levels, built the engine and the top level of both revisions to GDS side by
side, ran the sign-off command whole on each of the four levels, one run at a
time, the project's own checks on both routed revisions, and the comparison of
the revisions. It took 2 hours 18 minutes on 15 cores, the sign-off runs one at a time.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup (SS)
     - hold (FF)
     - static IR drop
     - power
   * - ``rast_engine-a``
     - SIGNOFF PASS, 28 passed
     - +54.2 ps
     - +7.0 ps
     - 0.67%
     - 44.6 mW
   * - ``rast_engine-b``
     - SIGNOFF PASS, 28 passed
     - +52.9 ps
     - +6.7 ps
     - 0.38%
     - 44.7 mW
   * - ``scrubbird_rast-a``
     - SIGNOFF PASS, 29 passed
     - +82.0 ps
     - +9.3 ps
     - 1.93%
     - 230.7 mW
   * - ``scrubbird_rast-b``
     - SIGNOFF PASS, 29 passed
     - +41.7 ps
     - +9.3 ps
     - 1.66%
     - 230.9 mW

The verdicts as ``make signoff`` gathered them in ``build/verdicts/summary``::

    rast_engine-b: SIGNOFF PASS rast_engine-b: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    rast_engine-a: SIGNOFF PASS rast_engine-a: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    scrubbird_rast-b: SIGNOFF PASS scrubbird_rast-b: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    check-own-b: PASS
    scrubbird_rast-a: SIGNOFF PASS scrubbird_rast-a: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    check-own-a: PASS
    compare-revisions: PASS

Record is not applicable in a recording run, which writes the figures to
``runs/signoff.csv`` instead of comparing them. Each level's placed and
routed layout had no router or DRC violation and no gcell edge over capacity
at global routing. The engine's mutant check caught 27 of 30 and 18 of 20
control mutants with the cases ``skips`` and ``queued`` (run record "Surviving
mutants of the engine"), the top level's 29 of 30 and 19 of 20, and the bench
reached 99.0% of the lines and 98.6% of the branches.

Runs route-57 to route-64 led up to it. Route-57 to route-60 rebuilt both
levels of both revisions at 4cfcad7 on a new machine, whose build folder was
empty, and a whole sign-off run of the engine and of the top level of
revision A was made on them. The engine passed every item. The top level
failed two items, which were fixed at their causes as below; route-61 to
route-64 are the rebuilt top levels on the way.

Electrical: the scan-enable tree
--------------------------------

Revision A's top level failed the slew limit at 26 pins, and revision B's
earlier whole run (at f972a6d) at four::

    FAIL  electrical   10 of 13 items passed, 322 s
            fail slew/func/SS: 26 pins over; worst max_length7507/A 0.324 ns (at most 0.32),
                 u_pixwr.g_skid[2].u_skid.g_slot[2].stored[248]$_DFF_P_/SE 0.3234 ns (at most 0.32)

Every pin over the limit lies on the scan-enable tree in the pixel writer's
skid slots. The flow times the layout in ``func``, where ``scan_en`` is held
at 0 by case analysis, and under that case analysis the whole tree is
constant and shows no slew: the router's timer gave ``max_length7524/A`` of
route-61 66 ps with the case analysis and 341.6 ps without it. No repair ever
saw those nets, and a 10% slew margin in the ECO stage (route-61 and route-62)
made no difference (63 pins over, worst 0.3358 ns). The ECO stage now lifts
the case analysis of ``scan_en`` for its slew repair and sets it again for
hold repair (246ef8c). Route-63 and route-64 then passed the electrical and
slack items in both revisions, and revision B's pending slew row was removed.

Electrical: a port without its buffer
-------------------------------------

::

            fail port_buffers: 1 ports meet logic with no buffer or pad between: haddr[2]

At placement ``haddr[2]`` fed one buffer. The timing repair after the clock
tree moved an OR gate of the AHB decoder onto the port's net beside that
buffer, and every later stage kept it. The top level's port nets are now
held (dont_touch) from the clock tree stage on, after the bare ports have
their buffers (aa53f24); 586 nets are held in each revision, and the item
passes.

Global routing
--------------

The flow let through up to 20 gcell edges one or two tracks over, and the
final runs of the last record (route-54 and route-55) each had one. Those
layouts were not on the new machine, and the rebuilt ones (route-59 and
route-60, and every later run) reach zero overflow at global routing in both
revisions, after the fourth round of the router's congestion iterations::

    [INFO GRT-9038] Overflow: 3 tracks on 3 gcell edges, 0 edges short of tracks.
    [INFO GRT-9011] Tightest area (323.8, 13.7) (326.0, 16.0) um: 98% of what detailed routing can fill; 0.0% of the die is above 100%.
    global_route: no gcell edge over capacity

So the single edge of route-54 and route-55 could not be found on a
congestion map, and no cause was removed for it. The tightest place of
revision B lies at (41.0, 85.5) to (43.3, 87.8) um, 104% of what detailed
routing can fill: 34 AO221 cells of the parameter buffer's write
multiplexers packed against the west pin edge of ``u_parambuf.u_half1_bank1``,
where its 128 data pins and address pins come out on M4. Detailed routing
closed it with no violation. The flow now stops on any gcell edge over
capacity, after the first routes and after the update that follows repair
(4cfcad7), and keeps the result as ``global_route_congested.odb``. With the
layer adjustment raised from 0.15 to 0.7 in a copy of the stage, revision
B's routes stopped as they should::

    Error: global_route.tcl, 58 global routing leaves 17782 gcell edges over capacity: see .../congestion.rpt

Power grid and IR drop
----------------------

Revision A's top level read 1.93% on VDD and 1.85% on VSS against its 2%
share, as in the last record, and revision B 1.66% and 1.61%; the engines
read 0.67% (A) and 0.38% (B) against their 1%. The drop stayed under its
share, so the grid is unchanged. Its worst nodes are the points at which
sign-off draws each engine's current, the engines' centres (13.5 mV at
``u_engine2``, (191.6, 195.3) um, in revision A, then ``u_engine0`` and
``u_engine3``); the worst of the top level's own cells read 4.8 mV, at a clock
buffer in the horizontal channel (198.8, 131.0 um). The margin of 0.07% therefore rests on
the model of the engines' feed, not on the M8 and M9 straps near the feed
points.

Sign-off's record
-----------------

A whole run without ``--record`` compares its figures with
``runs/signoff.csv`` and failed on the top level's setup slack, which moved
from +36.8 ps to +82.9 ps with the rebuilt engine and top level. The clean
run recorded its own figures, which ``runs/signoff.csv`` now holds.

The build itself
----------------

Both revisions are built at once by ``make signoff``. Their first parallel
build stopped where both makes wrote the same checksum file through one
temporary name; each now writes through a name of its own (b57531b). The
sign-off command's option ``--release`` may not be combined with
``--record``: a release run compares its figures with the record, so it must
follow a recording run. The first attempt, with both options, stopped at
once on each level with ``SIGNOFF ERROR: CI and releases compare figures with
the record; write it in a run of your own``, and the closure run was then
started afresh from an empty ``build/``.

Release runs
------------

After the closure run, ``signoff run signoff/rast_engine.toml -D rev=REV
--release`` ran in the same checkout, one run at a time, with the recorded
``runs/signoff.csv`` and an empty ``signoff/pending``, which is what e764f51
holds of every file that the command reads. Each compares its figures with
the record.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - time
   * - ``rast_engine-a``
     - SIGNOFF PASS, 29 passed, record 18 of 18 figures within 2%
     - 33 minutes
   * - ``rast_engine-b``
     - SIGNOFF PASS, 29 passed, record 18 of 18 figures within 2%
     - 29 minutes

These two runs were at e764f51's content. Release 1.0 (run record "Release
1.0") then ran the release bars on all four levels, the top level's
included, from a clean clone of 7af7da3.

Equivalence of the revisions
----------------------------

Both revisions are shown equal to the same frozen netlists: each sign-off
run's equivalence items prove that revision's routed netlist equal to
``build/scrubbird_rast/synth.v`` or ``build/rast_engine/synth.v``, the
synthesized netlists of 5223b1f's RTL, which were built once and serve both
revisions. In the closure run the equivalence item passed 6 of 6 items and the rtl item
6 of 6 (top level) or 7 of 7 (engine) in each revision, so revision B is
equal to revision A through the shared netlists. The pins, pin order and
outline of the two revisions are compared in the run record "Revision B
against revision A".

Own checks
----------

Revision A, from ``build/verdicts/check-own-a.log``::

    PASS xstate core_reset: BENCH PASS after 7586 core cycles, no control output unknown after reset
    PASS xstate fabric_reset: BENCH PASS after 10878 core cycles, no control output unknown after reset
    PASS vt rast_engine: SLVT 5040 of 75997 cells, 6.6% (limit 35%; 89478 tap and fill cells left out)
    PASS vt scrubbird_rast: SLVT 695 of 27634 cells, 2.5% (limit 35%; 99264 tap and fill cells left out)
    PASS channels: 6 channels among 4 engines and the hub (east edge at x 85.605 um), widest 9.990 um, limit 10 um
    PASS clock: insertion 512.0 ps (limit 600), clk skew 38.7 ps (limit 100); routed layout: extracted parasitics
    PASS flat timing: paths between top and block registers, setup WNS 206.1 ps (SS func), hold WNS 23.6 ps (FF func)
    PASS scan shift rast_engine: 8 chains of 1332 to 1333 registers (10662 in all), 2730 shift cycles
    PASS scan shift scrubbird_rast: 40 chains of 145 to 1396 registers (52564 in all), 2856 shift cycles

Revision B gave insertion 492.1 ps and skew 34.3 ps, flat setup +159.3 ps
and hold +18.0 ps, SLVT 7.8% in the engine and 2.5% at the top level, and
the same chains. After the run, ``make handoff`` built the views of both
revisions from these layouts and ``make check-views`` passed on both (the
integration notes give its figures), as did ``make check-floorplan`` on the
placed layouts of both revisions.

Not run
-------

The top level's release runs were not made in this session. The negative runs of the own checks
were not repeated on these layouts.
