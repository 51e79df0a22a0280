Release 1.0
===========

Release 1.0 is commit 7af7da3. In a clean clone of that commit with an empty
``build/``, one run of ``make signoff SIGNOFF_FLAGS=--release`` synthesized
both levels, built the engine and the top level of both revisions to GDS,
ran the sign-off command with its release bars (``signoff run --release``)
whole on each of the four levels, one run at a time, the project's own checks
on both routed revisions and the comparison of the revisions. It took 2 hours
36 minutes on 15 cores. Each release run compared its figures with
``runs/signoff.csv``, which the closure run (route-65 to route-68) recorded
and 7af7da3 holds unchanged. ``signoff/pending`` is empty at 7af7da3, so
nothing could stand open.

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
     - +54.2 ps
     - +7.0 ps
     - 0.67%
     - 44.6 mW
     - 33 minutes
   * - ``rast_engine-b``
     - SIGNOFF PASS, 29 passed
     - 18 of 18 items passed
     - +52.9 ps
     - +6.7 ps
     - 0.38%
     - 44.7 mW
     - 29 minutes
   * - ``scrubbird_rast-a``
     - SIGNOFF PASS, 30 passed
     - 19 of 19 items passed
     - +82.0 ps
     - +9.3 ps
     - 1.93%
     - 230.7 mW
     - 42 minutes
   * - ``scrubbird_rast-b``
     - SIGNOFF PASS, 30 passed
     - 19 of 19 items passed
     - +41.7 ps
     - +9.3 ps
     - 1.66%
     - 230.9 mW
     - 42 minutes

Each report gives ``"release": true``. The verdicts as ``make signoff``
gathered them in ``build/verdicts/summary``::

    rast_engine-b: SIGNOFF PASS rast_engine-b: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    rast_engine-a: SIGNOFF PASS rast_engine-a: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    scrubbird_rast-b: SIGNOFF PASS scrubbird_rast-b: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    check-own-b: PASS
    scrubbird_rast-a: SIGNOFF PASS scrubbird_rast-a: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    check-own-a: PASS
    compare-revisions: PASS

The record's items are its figures, each within 2% of the recorded value, and
two items that find every recorded figure measured and every measured one
recorded. Against the closure run, each level passes one check more: the
record, which a recording run does not judge. The mutant checks caught 27 of
30 and 18 of 20 control mutants in the engine and 29 of 30 and 19 of 20 at the
top level, and coverage was 99.0% of lines and 98.6% of branches at the top
level, as in the closure run.

The build repeats the closure run's. The synthesized netlists and the final
DEFs of all four levels have the same checksums as route-65 to route-68's,
so ``runs/runs.csv`` gets no new rows, and every figure of the release run
equals the closure run's.

Own checks
----------

``make -k CHECK_STAGE=final check-own`` in the same run, revision A and
revision B:

.. code-block:: text

   PASS vt rast_engine: SLVT 5040 of 75997 cells, 6.6% (limit 35%; ...)
   PASS vt scrubbird_rast: SLVT 695 of 27634 cells, 2.5% (limit 35%; ...)
   PASS channels: 6 channels among 4 engines and the hub (...), widest 9.990 um, limit 10 um
   PASS clock: insertion 512.0 ps (limit 600), clk skew 38.7 ps (limit 100)
   PASS flat timing: ... setup WNS 206.1 ps (SS func), ... hold WNS 23.6 ps (FF func)
   PASS scan shift rast_engine: 8 chains of 1332 to 1333 registers (10662 in all)
   PASS scan shift scrubbird_rast: 40 chains of 145 to 1396 registers (52564 in all)

   PASS vt rast_engine: SLVT 5934 of 76125 cells, 7.8% (limit 35%; ...)
   PASS vt scrubbird_rast: SLVT 711 of 28577 cells, 2.5% (limit 35%; ...)
   PASS channels: 6 channels among 4 engines and the hub (...), widest 9.990 um, limit 10 um
   PASS clock: insertion 492.1 ps (limit 600), clk skew 34.3 ps (limit 100)
   PASS flat timing: ... setup WNS 159.3 ps (SS func), ... hold WNS 18.0 ps (FF func)
   PASS scan shift rast_engine: 8 chains of 1332 to 1333 registers (10662 in all)
   PASS scan shift scrubbird_rast: 40 chains of 145 to 1396 registers (52564 in all)

The reset checks (``xstate``) passed in both. ``make check-floorplan`` and
``make REV=b check-floorplan`` passed on the placed levels of the same build
(starting utilization 50.0% and 51.8%).

The revision comparison (``make compare-revisions``):

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 118 s
   revision      west   south    east   north   other   total
   a              132     279       0     177       0     588
   b              132     279       0     177       0     588
   pass outline: only the north strip differs, 12.960 um (5.13% of a's height)
   pass kept edges: 411 west, south and east pins equal in layer, shape and position
   pass north edge: 177 pins on b's north edge in a's order, 177 at a's x
   pass clock entry: clk unchanged, M5 at (2.496, 0.000) on the south edge
   revision comparison: all passed

Hand-off views
--------------

In the same checkout, ``make REV=a handoff-rev`` and ``make REV=b
handoff-rev``, the two steps of ``make handoff``, built the 44 files of
``build/handoff/`` (eleven per level and revision, listed in the integration
notes), and ``make check-views`` passed on both revisions:

.. code-block:: text

   a  rast_engine     lef   outline 202.230 x 113.130 um, 434 pins with 514 shapes
   a  rast_engine     timing 1588 port checks at SS, FF, largest difference -1.92 ps (tolerance 3 ps)
   a  scrubbird_rast  lef   outline 504.900 x 252.450 um, 590 pins with 687 shapes
   a  scrubbird_rast  timing 1876 port checks at SS, FF, largest difference +2.80 ps (tolerance 3 ps)
   b  rast_engine     lef   outline 207.252 x 106.650 um, 434 pins with 510 shapes
   b  rast_engine     timing 1588 port checks at SS, FF, largest difference -1.25 ps (tolerance 3 ps)
   b  scrubbird_rast  lef   outline 504.900 x 239.490 um, 590 pins with 687 shapes
   b  scrubbird_rast  timing 1876 port checks at SS, FF, largest difference -2.08 ps (tolerance 3 ps)

The largest difference of revision A is ``px_ready``'s setup at SS, where the
slow view is optimistic (README, "Known weaknesses").

What the release leaves open
----------------------------

Nothing stands in ``signoff/pending``. The README's "Known weaknesses" list
what the sign-off does not judge or judges on estimates: the accumulators'
power from their typical-only views, the engines' current drawn at their
centres in the top level's drop analysis, the optimistic ``px_ready`` setup
in the block's slow view, and the mutants that the sign-off's mutant check
counts as survivors.

After the release
-----------------

b6a88c8 adds the engine's unit checks (``make check-units``) to the own
checks and records this release. In the same checkout, pulled to b6a88c8,
``make signoff`` without flags rebuilt no stage and gave SIGNOFF PASS at all
four levels (29, 29, 30 and 30 passed, the record included), passing own
checks on both revisions, the unit checks' twelve bench runs among them, and
a passing revision comparison, in 2 hours 9 minutes::

    rast_engine-a: SIGNOFF PASS rast_engine-a: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    rast_engine-b: SIGNOFF PASS rast_engine-b: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    scrubbird_rast-a: SIGNOFF PASS scrubbird_rast-a: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    check-own-a: PASS
    scrubbird_rast-b: SIGNOFF PASS scrubbird_rast-b: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    check-own-b: PASS
    compare-revisions: PASS
