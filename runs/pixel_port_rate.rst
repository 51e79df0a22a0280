Pixel port rate: merge queues and skids in the channel
======================================================

Cause
-----

At four lanes each engine drains at most half a beat a cycle: a beat holds
two pixels of each lane, and each lane reads one accumulator word a cycle.
Each merge held two beats and each skid four, so while a tile was on the
port the port ran at its engine's drain rate, and the engines without the
grant filled their skids and stopped. The bench's new case ``port_rate``
(64 tiles of one covering Gaussian each, after ``queued`` in the ``loop``
run, ``px_ready`` at 1) allows 33 ready cycles a tile from the ninth tile on.
On the RTL before the fix it measured 57.00 cycles a tile there (3,192
cycles for 56 tiles), a worst tile of 57 ready cycles and 1,400 ready
cycles without a beat, and the loop run failed.

Fix in the RTL
--------------

Each merge now queues 16 beats, a head register and 15 slots, which take the
column's next tile while the other column's tile is on the port. A scratch
case of 40 such tiles gave these cycles a tile from the ninth tile on:

.. list-table::
   :header-rows: 1

   * - merge queue, skid
     - cycles a tile
   * - 2, 4 (before)
     - 57.0
   * - 8, 4
     - 45.0
   * - 12, 4
     - 37.0
   * - 16, 4
     - 32.0
   * - 16, 3
     - 32.0

With 16 beats the skid's fourth slot added nothing, so the skid keeps three.
Both now hold their oldest beat in a head register, and their body's fill is
a thermometer code with one-hot pointers, so that slot enables and the
head's select are registers: a first version with counts had 33 levels from
the skid's fill to the merge's slot enables (-148 ps at placement).

The queues add 6,624 flip-flops to the top level's ``clk`` domain, which then
needs 12 chains of at most 1,500 instead of 7. Chains 40 to 44 are new, with
their ports on the north edge over the vertical channel of both revisions,
so that every pin of the earlier releases keeps its place.

Layout
------

The queues add about 2,400 um2 of flip-flops to the top level, all of it in
the pixel writer's slices. Runs route-96 to route-107 took the top level of
both revisions from placement to GDS on the RTL as it grew, on the engine
of release 1.2, which the new flow rebuilt unchanged. Figures at global
routing are estimates; the final ones are the flow's, on OpenRCX's
extraction. Overflow is in tracks.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - route-96
     - merges of 16 beats and the skids in the strip's slices
     - global placement stops: a slice at 124%
   * - route-97
     - skids in twelve slices of the horizontal channel
     - timing-driven placement buffered the skids' heads round the engine
       through the hub; 1,217 over at global routing
   * - route-98
     - the skids' head nets kept whole until placement, then a buffer at
       each end; a copy of every clock gate in each slice
     - 175 over, setup +75.1 ps at global routing; 1,832 hold misses from
       the engines into the skids (worst -20.6 ps)
   * - route-99
     - drain outputs through an HB2 delay cell instead of a BUFx2; the
       skids' heads driving the wire over the engine themselves; the
       skids' control in the middle of each column's channel slices, then
       in the vertical channel, then back; the channel's first 16 um at the
       hub left to the broadcast
     - 17 to 1,443 over as the placement moved, at the channel's mouth, at
       its crossing and in the strip beside the final stage
   * - route-100
     - three-slot skids
     - A: 31 over, 1,046 hold buffers at global routing (917 misses from
       the engines), final +39.4 / +4.3 ps; B: 11 over, final +17.8 /
       +6.6 ps
   * - route-101
     - HB4 delay cells on the drain outputs
     - no hold miss from the engines at global routing in A; final setup
       +6.2 ps (A); the ECO left up to 38 of the heads' wires over the slew
       limit
   * - route-102
     - a BUFx4f at each skid head again
     - A: 119 over, stopped at global routing; B: final setup -21.7 ps,
       after the ECO's slew repair put 1,984 buffers into 1,761 nets for
       sharper edges into and over the engines
   * - route-103
     - strip slices narrowing toward the hub
     - global placement stops: the hub's slice at 110%
   * - route-104
     - 150 tracks allowed among the slices
     - A: final +22.6 / +2.5 ps; B as route-102
   * - route-105
     - the ECO's slew repair without the edge cures
     - 62 (A) and 54 (B) buffers in the ECO; final +108.1 / +2.4 ps (A),
       +94.2 / +7.1 ps (B). Sign-off's electrical check failed A: the
       pattern that kept the heads' nets whole also kept the skids'
       ``head_valid`` nets, unrepaired from the channel to the strip (31
       pins over the slew limit, 0.675 ns at SS)
   * - route-106
     - the pattern takes the head registers alone
     - A: 49 over, final +86.7 / +7.0 ps; B: 11 over, final +70.3 / +4.0
       ps. Electrical failed both: the scan-enable tree, which the ECO
       builds, came out up to 0.44 ns (limit 0.32) after routing
   * - route-107
     - the ECO repairs slews a second time to 40% below the limits
     - A: final +87.0 / +6.8 ps; B: final +70.5 / +7.0 ps; sign-off's
       slack and electrical checks pass on both, and detailed routing left
       no violation

Detailed routing cleared the routes that global routing left with up to
119 tracks over among the slices (revision A), so the global routing stage
now allows 150 tracks there and 2 elsewhere, and the route stage fails on any
violation. This departs from starting detailed routing only without
overflow.

Record run
----------

The record ran the steps of ``make signoff SIGNOFF_FLAGS=--record`` in a
clean clone. At 533c737 the engine's two revisions signed off, and the top
level of revision A failed eight checks: each slice's clock gate copy and its
output net had one name, so the routed netlist declared a cell and a wire
alike, which the gate-level simulation, equivalence, structure, crossing and
power checks could not read, and 506 nets had no parasitics. At e6c5c4c the
net takes its own name; the engine's scripts and layouts did not change, so
the clone's engine sign-off stood, and the top level's two revisions ran
again as the Makefile's signoff-revision runs them after the engine.

.. code-block:: text

   rast_engine-a: SIGNOFF PASS rast_engine-a: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   rast_engine-b: SIGNOFF PASS rast_engine-b: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   scrubbird_rast-a: SIGNOFF PASS scrubbird_rast-a: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   check-own-a: PASS
   scrubbird_rast-b: SIGNOFF PASS scrubbird_rast-b: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   check-own-b: FAIL

The bench's new case in the record run:

.. code-block:: text

   NOTE port rate: 56 tiles from tile 9 in 1792 cycles, 32.00 cycles a tile, worst 32 ready cycles
   NOTE port rate: 0 ready cycles without a beat from tile 9 on
   NOTE workload: 64 tiles, N = 8.00, 512 cycles a tile at 4 lanes, span 8534 cycles

.. list-table::
   :header-rows: 1

   * - figure
     - A, release 1.2
     - A, merge queues
     - B, release 1.2
     - B, merge queues
   * - setup and hold slack, top level
     - +88.8, +7.0 ps
     - +108.7, +6.9 ps
     - +86.2, +7.0 ps
     - +79.4, +7.0 ps
   * - hold cells, top level
     - 318
     - 1,265
     - 355
     - 1,800
   * - placed cells, top level
     - 25,880
     - 42,711
     - 26,067
     - 43,397
   * - cell area, top level
     - 5,250 um2
     - 9,018 um2
     - 5,264 um2
     - 9,038 um2
   * - power, top level
     - 228.02 mW
     - 234.43 mW
     - 228.66 mW
     - 234.97 mW
   * - static IR drop, top level
     - 1.79%
     - 1.80%
     - 1.55%
     - 1.56%
   * - insertion and skew across the hierarchy
     - 531.0 ps, 57.7 ps
     - 558.3 ps, 65.1 ps
     - 529.7 ps, 82.4 ps
     - 569.4 ps, 79.4 ps
   * - tile time ratio, workload
     - 1.0476
     - 1.0417
     - 1.0476
     - 1.0417

The engine's figures equal release 1.2's but its power, 44.19 mW (A) and
44.33 mW (B), against 44.16 and 44.30, as the workload's activity moved with
the drain. The top level's hold cells are mostly delay cells before the
skids' slots on the engines' drain bits, which the ECO finds on extracted
wires (1,378 slot inputs in B); why the tree and global routing saw none of
them in B was not traced. Its power rose by about 6 mW with the 6,624
flip-flops of the queues and their clock gates.

Revision B's own checks failed the clock and flat timing checks:

.. code-block:: text

   FAIL clock: parasitics of another layout in build/checks/b/flat/final/SS_func.rpt: 1 drivers with loads have no wires, 0 only some

The one driver was ``_48621_/SN``, a full adder's output that the layout
leaves open. The check counted every unannotated driver without a net as
loaded; it now counts one whose name is not found, and not an open pin.
With that change, ``make -k REV=b CHECK_STAGE=final check-own`` passed in
the same clone (insertion 569.4 ps and skew 79.4 ps, flat setup +114.2 ps
and hold +6.2 ps). ``make handoff``, ``make check-views``, ``make
check-gds``, ``make check-pins``, ``make check-pins-release``, ``make
check-handoff-sdc`` and ``make compare-revisions`` passed on both revisions
there. The block's views of revision A now pass check-views (view minus
flat from -9.16 to -1.89 ps), where release 1.2's failed.

No release run (``--release`` from a clean checkout with an empty build)
was made of these layouts.

