Release 1.1
===========

Release 1.1 is commit e198b4e. It takes the hold buffers of release 1.0 out
at their causes, from the same frozen RTL, synthesized netlists and limits.
Its record run, at 7082470, wrote ``runs/signoff.csv``, which e198b4e
commits; nothing else changed between the two commits. The release run, in a
clean checkout of e198b4e with the release bars, gave SIGNOFF PASS at all
four levels, and ``make handoff``, ``make check-views`` and ``make
check-handoff-sdc`` passed on both revisions in the same checkout.

Changes since 1.0
-----------------

* The engine's scan chains are ordered again by clock leaf once the tree is
  built, its memories take their clock two buffers higher in the tree, a
  clock gate whose registers capture inputs moves up the tree where that
  shortens hold, its drain output buffers keep their planned size, and its
  global routing adjustment is 0.1 (run record "Hold repair in the engine").
* The block's memories take their clock three levels higher in the tree, its
  hold repairs may use the kit's delay cells, and its global routing hands
  on at most two gcell edges one track over (run record "Top-level hold
  repair").
* Every hold repair mends only the ends below its margin, through the hook
  proc in ``tools/``; by default the router also padded ends that met the
  margin narrowly. The margins are 10 ps in the engine and 5 ps at the top
  level (7 ps in its ECO), each from the flow's estimate against sign-off's
  extraction on release 1.0's layouts.
* The hand-off SDCs are plain SDC, with each reference pin resolved on the
  routed layout, and ``make check-handoff-sdc`` reads them without the
  sign-off command. The hand-off timing views carry a guard towards
  pessimism, and ``make check-views`` fails on any optimistic port check
  (run record "Hand-off views: the optimistic px_ready setup and the guard").
* The testbench and the bench cases are in the locked set.

The record run
--------------

In a clean clone of 7082470 beside the locked files, with an empty
``build/``, ``make signoff SIGNOFF_FLAGS=--record`` synthesized both levels,
built each level of each revision to GDS and ran the sign-off command whole
on each level, one run at a time, with the own checks on both routed
revisions and the revision comparison. It took 2 hours 24 minutes on 15
cores and wrote ``runs/signoff.csv``. ``build/verdicts/summary``::

    rast_engine-b: SIGNOFF PASS rast_engine-b: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    rast_engine-a: SIGNOFF PASS rast_engine-a: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    scrubbird_rast-b: SIGNOFF PASS scrubbird_rast-b: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    check-own-b: PASS
    scrubbird_rast-a: SIGNOFF PASS scrubbird_rast-a: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    check-own-a: PASS
    compare-revisions: PASS

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup (SS)
     - hold (FF)
     - static IR drop
     - power
   * - ``rast_engine-a``
     - SIGNOFF PASS
     - +36.1 ps
     - +5.4 ps
     - 0.51%
     - 44.1 mW
   * - ``rast_engine-b``
     - SIGNOFF PASS
     - +41.2 ps
     - +7.9 ps
     - 0.38%
     - 44.2 mW
   * - ``scrubbird_rast-a``
     - SIGNOFF PASS
     - +83.5 ps
     - +6.2 ps
     - 1.90%
     - 228.1 mW
   * - ``scrubbird_rast-b``
     - SIGNOFF PASS
     - +33.4 ps
     - +6.6 ps
     - 1.65%
     - 228.8 mW

The release run
---------------

In a clean clone of e198b4e beside the locked files, with an empty
``build/``, ``make signoff SIGNOFF_FLAGS=--release`` synthesized both levels,
built each level of each revision to GDS, ran the sign-off command with its
release bars whole on each level, one run at a time, the own checks on both
routed revisions and the revision comparison. It took 2 hours 27 minutes on
15 cores. Each run compared its figures with ``runs/signoff.csv`` as the
record run wrote it. ``signoff/pending`` is empty at e198b4e, so nothing
could stand open.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - record
     - setup (SS)
     - hold (FF)
     - static IR drop
     - power
     - run time
   * - ``rast_engine-a``
     - SIGNOFF PASS, 29 passed
     - 18 of 18 items passed
     - +36.1 ps
     - +5.4 ps
     - 0.51%
     - 44.1 mW
     - 29 minutes
   * - ``rast_engine-b``
     - SIGNOFF PASS, 29 passed
     - 18 of 18 items passed
     - +41.2 ps
     - +7.9 ps
     - 0.38%
     - 44.2 mW
     - 31 minutes
   * - ``scrubbird_rast-a``
     - SIGNOFF PASS, 30 passed
     - 19 of 19 items passed
     - +83.5 ps
     - +6.2 ps
     - 1.90%
     - 228.1 mW
     - 42 minutes
   * - ``scrubbird_rast-b``
     - SIGNOFF PASS, 30 passed
     - 19 of 19 items passed
     - +33.4 ps
     - +6.6 ps
     - 1.65%
     - 228.8 mW
     - 39 minutes

Each report gives ``"release": true``. ``build/verdicts/summary``::

    rast_engine-b: SIGNOFF PASS rast_engine-b: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    rast_engine-a: SIGNOFF PASS rast_engine-a: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    scrubbird_rast-b: SIGNOFF PASS scrubbird_rast-b: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    check-own-b: PASS
    scrubbird_rast-a: SIGNOFF PASS scrubbird_rast-a: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    check-own-a: PASS
    compare-revisions: PASS

Against the record run each level passes one check more, the record, which a
recording run does not judge. The synthesized netlists and the four final
DEFs have the same checksums as the record run's, so every figure of the
release run equals the record run's (``runs/runs.csv`` rows route-69 to
route-72, which get no new rows), and the own checks' lines and the revision
comparison below are the same in both. The mutant checks caught 27 of 30 and
18 of 20 control mutants in the engine and 29 of 30 and 19 of 20 at the top
level, and coverage was 99.1% of lines and 98.6% of branches in the engine
and 99.0% and 98.6% at the top level, as in release 1.0.

Release 1.0 against release 1.1
-------------------------------

Release 1.0's figures are its release run's (7af7da3), release 1.1's those
of its release run (e198b4e), equal to its record run's (7082470). Hold
buffers and cells count the final DEF: hold buffers are the cells named
``hold`` and a number, which every hold repair gives its cells, and placed
cells leave out taps, fill, decaps and the macros, as the sign-off command's
``placed_cells`` does. The block's figures take the engine four times.
Power, slack and IR drop are the sign-off command's; insertion and skew
across the hierarchy are ``make check-clock``'s on sign-off's parasitics, in
the same run.

.. list-table::
   :header-rows: 1

   * - figure
     - A, 1.0
     - A, 1.1
     - B, 1.0
     - B, 1.1
   * - hold buffers, engine
     - 6,257
     - 696
     - 6,446
     - 984
   * - hold buffers, top level
     - 2,568
     - 398
     - 2,966
     - 495
   * - placed cells, block
     - 331,622
     - 305,321
     - 333,077
     - 308,664
   * - placed cells, engine / top level
     - 75,997 / 27,634
     - 69,998 / 25,329
     - 76,125 / 28,577
     - 70,554 / 26,448
   * - cell area, engine / top level
     - 10,792 / 5,419 um2
     - 10,342 / 5,255 um2
     - 10,798 / 5,500 um2
     - 10,385 / 5,336 um2
   * - power, engine
     - 44.65 mW
     - 44.06 mW
     - 44.65 mW
     - 44.25 mW
   * - macro, sequential, combinational, clock, leakage, engine
     - 23.49, 8.70, 8.03, 4.42, 0.66 mW
     - 23.50, 8.72, 7.50, 4.34, 0.63 mW
     - 23.50, 8.73, 8.11, 4.31, 0.67 mW
     - 23.51, 8.74, 7.56, 4.44, 0.63 mW
   * - power, top level
     - 230.70 mW
     - 228.06 mW
     - 230.92 mW
     - 228.82 mW
   * - macro, sequential, combinational, clock, leakage, top level
     - 220.49, 4.95, 1.46, 3.81, 0.85 mW
     - 218.16, 4.96, 1.12, 3.83, 0.86 mW
     - 220.50, 4.95, 1.49, 3.98, 0.86 mW
     - 218.89, 4.95, 1.12, 3.86, 0.86 mW
   * - setup and hold slack, engine
     - +54.2, +7.0 ps
     - +36.1, +5.4 ps
     - +52.9, +6.7 ps
     - +41.2, +7.9 ps
   * - setup and hold slack, top level
     - +82.0, +9.3 ps
     - +83.5, +6.2 ps
     - +41.7, +9.3 ps
     - +33.4, +6.6 ps
   * - static IR drop, engine / top level
     - 0.67% / 1.93%
     - 0.51% / 1.90%
     - 0.38% / 1.66%
     - 0.38% / 1.65%
   * - insertion and skew across the hierarchy
     - 512.0 ps, 38.7 ps
     - 508.8 ps, 34.2 ps
     - 492.1 ps, 34.3 ps
     - 500.2 ps, 41.5 ps

Own checks
----------

``make -k CHECK_STAGE=final check-own`` passed in the record run and in the
release run, revision A and revision B, with the same lines but for the
simulation times. The bench runs with the unit checks bound, 12 of 12 in
each, and the two four-state reset runs passed too; their lines are left
out. The record run's:

.. code-block:: text

   PASS vt rast_engine: SLVT 971 of 69998 cells, 1.4% (limit 35%; 86857 tap and fill cells left out) in build/rast_engine/a/final.v
   PASS vt scrubbird_rast: SLVT 1029 of 25329 cells, 4.1% (limit 35%; 99568 tap and fill cells left out) in build/scrubbird_rast/a/final.v
   PASS channels: 6 channels among 4 engines and the hub (east edge at x 85.605 um), widest 9.990 um, limit 10 um, in build/scrubbird_rast/a/final.def
   PASS clock: insertion 508.8 ps (limit 600), clk skew 34.2 ps (limit 100); routed layout: extracted parasitics
   PASS flat timing: paths between top and block registers, setup WNS 215.8 ps (SS func), worst TNS 0.0 ps (SS func), hold WNS 20.9 ps (FF func), worst TNS 0.0 ps (SS func); routed layout: extracted parasitics
   PASS scan shift rast_engine: 8 chains of 1332 to 1333 registers (10662 in all), 2730 shift cycles, simulated in 2 s
   PASS scan shift scrubbird_rast: 40 chains of 145 to 1396 registers (52564 in all), 2856 shift cycles, simulated in 3 s

   PASS vt rast_engine: SLVT 1098 of 70554 cells, 1.6% (limit 35%; 84286 tap and fill cells left out) in build/rast_engine/b/final.v
   PASS vt scrubbird_rast: SLVT 939 of 26448 cells, 3.6% (limit 35%; 88714 tap and fill cells left out) in build/scrubbird_rast/b/final.v
   PASS channels: 6 channels among 4 engines and the hub (east edge at x 76.533 um), widest 9.990 um, limit 10 um, in build/scrubbird_rast/b/final.def
   PASS scan shift rast_engine: 8 chains of 1332 to 1333 registers (10662 in all), 2730 shift cycles, simulated in 3 s
   PASS scan shift scrubbird_rast: 40 chains of 145 to 1396 registers (52564 in all), 2856 shift cycles, simulated in 5 s
   PASS clock: insertion 500.2 ps (limit 600), clk skew 41.5 ps (limit 100); routed layout: extracted parasitics
   PASS flat timing: paths between top and block registers, setup WNS 160.6 ps (SS func), worst TNS 0.0 ps (SS func), hold WNS 21.8 ps (FF func), worst TNS 0.0 ps (SS func); routed layout: extracted parasitics


The revision comparison (``make compare-revisions``) passed:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 139 s
   revision      west   south    east   north   other   total
   a              132     279       0     177       0     588
   b              132     279       0     177       0     588
   pass outline: only the north strip differs, 12.960 um (5.13% of a's height)
   pass kept edges: 411 west, south and east pins equal in layer, shape and position
   pass north edge: 177 pins on b's north edge in a's order, 177 at a's x
   pass clock entry: clk unchanged, M5 at (2.496, 0.000) on the south edge
   pass clock entry: rst_n unchanged, M5 at (3.504, 0.000) on the south edge
   revision comparison: all passed

Hand-off views and constraints
------------------------------

In the release checkout, after the release run, ``make REV=a handoff-rev``
and ``make REV=b handoff-rev``, the two steps of ``make handoff``, built the
44 files of ``build/handoff/`` (eleven per level and revision, listed in the
integration notes), and ``make check-views`` and ``make check-handoff-sdc``
passed on both revisions:

.. code-block:: text

   PASS views lef: rast_engine abstract build/handoff/a/rast_engine/rast_engine.lef against build/rast_engine/a/final.def: outline 202.230 x 113.130 um, 434 pins with 514 shapes, obstructions on LVTN LVTP M1 M2 M3 M4 M5 M6 SLVTN SLVTP
   PASS views timing: 1588 port checks at SS, FF, view - flat from -9.65 ps (FF max drn_data[232]) to -1.24 ps (FF min drn_data[121]); optimism allowed 0 ps, pessimism 3 ps beyond the guard of 7 ps for setup and 3 ps for hold
   PASS views lef: scrubbird_rast abstract build/handoff/a/scrubbird_rast/scrubbird_rast.lef against build/scrubbird_rast/a/final.def: outline 504.900 x 252.450 um, 590 pins with 687 shapes, obstructions on LVTN LVTP M1 M2 M3 M4 M5 M6 M7 M8 M9 SLVTN SLVTP
   PASS views timing: 1876 port checks at SS, FF, view - flat from -8.84 ps (SS max px_valid) to -2.24 ps (SS min px_data[42]); optimism allowed 0 ps, pessimism 3 ps beyond the guard of 7 ps for setup and 3 ps for hold
   PASS handoff sdc rast_engine_func: 431 ports at SS,FF, largest difference 0.0000 ps setup and 0.0000 ps hold, 68 checks unconstrained in both
   PASS handoff sdc rast_engine_shift: 431 ports at SS,FF, largest difference 0.0000 ps setup and 0.0000 ps hold, 68 checks unconstrained in both
   PASS handoff sdc scrubbird_rast_func: 586 ports at SS,FF, largest difference 0.0000 ps setup and 0.0000 ps hold, 146 checks unconstrained in both
   PASS handoff sdc scrubbird_rast_shift: 586 ports at SS,FF, largest difference 0.0000 ps setup and 0.0000 ps hold, 146 checks unconstrained in both
   PASS handoff sdc: 4 pairs of reports agree within 0.1 ps
   PASS views lef: rast_engine abstract build/handoff/b/rast_engine/rast_engine.lef against build/rast_engine/b/final.def: outline 207.252 x 106.650 um, 434 pins with 510 shapes, obstructions on LVTN LVTP M1 M2 M3 M4 M5 M6 SLVTN SLVTP
   PASS views timing: 1588 port checks at SS, FF, view - flat from -9.06 ps (FF max drn_data[141]) to -1.87 ps (FF min drn_data[186]); optimism allowed 0 ps, pessimism 3 ps beyond the guard of 7 ps for setup and 3 ps for hold
   PASS views lef: scrubbird_rast abstract build/handoff/b/scrubbird_rast/scrubbird_rast.lef against build/scrubbird_rast/b/final.def: outline 504.900 x 239.490 um, 590 pins with 687 shapes, obstructions on LVTN LVTP M1 M2 M3 M4 M5 M6 M7 M8 M9 SLVTN SLVTP
   PASS views timing: 1876 port checks at SS, FF, view - flat from -9.37 ps (FF max px_data[46]) to -1.75 ps (FF min px_data[9]); optimism allowed 0 ps, pessimism 3 ps beyond the guard of 7 ps for setup and 3 ps for hold
   PASS handoff sdc rast_engine_func: 431 ports at SS,FF, largest difference 0.0000 ps setup and 0.0000 ps hold, 68 checks unconstrained in both
   PASS handoff sdc rast_engine_shift: 431 ports at SS,FF, largest difference 0.0000 ps setup and 0.0000 ps hold, 68 checks unconstrained in both
   PASS handoff sdc scrubbird_rast_func: 586 ports at SS,FF, largest difference 0.0000 ps setup and 0.0000 ps hold, 146 checks unconstrained in both
   PASS handoff sdc scrubbird_rast_shift: 586 ports at SS,FF, largest difference 0.0000 ps setup and 0.0000 ps hold, 146 checks unconstrained in both
   PASS handoff sdc: 4 pairs of reports agree within 0.1 ps

No port check of a hand-off view is optimistic against flat timing of its
routed level: the views lie 1.2 to 9.7 ps on the pessimistic side, within the
guard and the 3 ps allowed beyond it. Each Liberty view was written with one
corner loaded; the fast view's clock-to-output times are the fast corner's
(``drn_last`` of the engine in revision A from 180.8 ps, against 303.9 ps in
the slow view). The negative targets of both checks passed on both
revisions in the same checkout after the release (below).

After the release
-----------------

d10b403 and 8a637f7 change the own checks only. ``make check-clock`` and
``make check-flat`` read sign-off's parasitics of the routed layout from
``build/signoff/``, and had taken an older run's parasitics without a word
when the layout had changed since. They now fail unless each sign-off
report lists the checksum of the DEF that the check reads and the
parasitics give wires to every driver with a load. On a placed layout,
``make check-flat`` judges the paths with ideal clocks, and ``make
check-clock`` fails with its reason. 11fa186 adds the run record "Setup
slack in release 1.1" and 33c661b the README's account of it. c9d39bd adds
the TT views to ``make check-views``, and 92ee49d adds ``make check-gds``,
which compares each hand-off GDS with its abstract.

In the release checkout pulled to 33c661b, no stage of the flow ran again.
``make -k CHECK_STAGE=final check-own`` passed on both revisions with the
figures above, the new ``parasitics source`` lines among them::

    PASS parasitics source: 2 runs read the layouts checked
    PASS clock: insertion 508.8 ps (limit 600), clk skew 34.2 ps (limit 100); routed layout: extracted parasitics
    PASS flat timing: ... setup WNS 215.8 ps (SS func), ... hold WNS 20.9 ps (FF func), ...

With the TT views added to ``make check-views`` after that, the check passed
on the same layouts in both revisions at SS, TT and FF::

    PASS views timing: 2382 port checks at SS, TT, FF, view - flat from -9.69 ps (TT max drn_data[159]) to -1.24 ps (FF min drn_data[121]); ...
    PASS views timing: 2814 port checks at SS, TT, FF, view - flat from -8.96 ps (TT max px_addr[15]) to -2.19 ps (TT min px_data[22]); ...
    PASS views timing: 2382 port checks at SS, TT, FF, view - flat from -9.13 ps (TT max drn_data[203]) to -1.81 ps (TT min drn_data[116]); ...
    PASS views timing: 2814 port checks at SS, TT, FF, view - flat from -9.56 ps (TT max px_data[9]) to -1.75 ps (FF min px_data[9]); ...

``make check-gds`` on the same hand-off files passed for the engine and
failed for the block in both revisions (README, "Known weaknesses")::

    PASS views gds: rast_engine GDS build/handoff/a/rast_engine/rast_engine.gds against the abstract ...: outline 202.230 x 113.130 um, 514 of 514 pin shapes of 434 pins found with their labels
    FAIL views gds: 102 differences; scrubbird_rast GDS build/handoff/a/scrubbird_rast/scrubbird_rast.gds against the abstract ...: outline 504.900 x 252.450 um, 588 of 687 pin shapes of 590 pins found with their labels
    PASS views gds: rast_engine GDS build/handoff/b/rast_engine/rast_engine.gds against the abstract ...: outline 207.252 x 106.650 um, 510 of 510 pin shapes of 434 pins found with their labels
    FAIL views gds: 102 differences; scrubbird_rast GDS build/handoff/b/scrubbird_rast/scrubbird_rast.gds against the abstract ...: outline 504.900 x 239.490 um, 588 of 687 pin shapes of 590 pins found with their labels

The block's differences are the top cell's extent (504.948 x 252.496 um
from y = -0.023 um in A), 99 M9 supply strap shapes without a pin shape,
and no label for ``VDD`` and ``VSS``. ``make check-gds-negative`` passed.

``make CHECK_STAGE=final check-own-negative``, ``make check-views-negative``
and ``make check-handoff-sdc-negative`` passed on both revisions. Each
negative target sees its check fail on a bad input; the two new ones::

    FAIL flat timing: parasitics of another layout in build/checks/a/flat/final/foreign/FF_func.rpt: 2880 drivers with loads have no wires, 16000 only some
    FAIL parasitics source: build/checks/a/parasitics_source_negative/report.json read another build/rast_engine/a/final.def
    FAIL flat timing: parasitics of another layout in build/checks/b/flat/final/foreign/FF_func.rpt: 5108 drivers with loads have no wires, 15930 only some
    FAIL parasitics source: build/checks/b/parasitics_source_negative/report.json read another build/rast_engine/b/final.def

What the release leaves open
----------------------------

Nothing stands in ``signoff/pending``, and every target of the job is met in
both revisions. The README's "Known weaknesses" list what remains: the top
level's global routing hands on at most two gcell edges one track over, the
hold margins rest on release 1.0's layouts, the engine lost 12 to 18 ps of
setup against 1.0 (traced, with two fixes tried outside the flow and not in
this release), revision B's engine needs 984 hold buffers against 696 in A,
the hand-off views carry a guard sized from two layouts, while the
engine's views that the flow and the sign-off read carry none, and the
block's hand-off GDS lacks pin shapes and labels on its supply straps and
reaches up to 23 nm beyond its outline, which ``make check-gds`` found after
the release.

