Top-level hold repair
=====================

Release 1.0's top level carries 2,568 (A) and 2,966 (B) hold buffers in its
final DEF, counted as the cells named ``hold`` and a number, which is the
name that the repairs at cts, global_route and the ECO all give theirs. Each
configuration below was run through the cts and global_route stages of both
revisions on the release's placed layouts and the release's routed engine,
with the commit named. Hold-01 (A) and hold-02 (B) then built both levels to
GDS with ``make REV=a final-top`` and ``make REV=b final-top`` at 1e79cdb;
the engine came out the same to the bit as the release's. Stage figures are
the flow's estimates, with the memories' typical views.

Failing paths
-------------

The stages now write the failing hold endpoints before and after each
repair, by class, to ``cts_unrepaired.hold``, ``cts.hold``,
``global_route_unrepaired.hold`` and ``global_route.hold``, and where each
repair's hold buffers end to ``cts.buffers`` and ``global_route.buffers``.
Counts before repair at 333c191, which reproduces the release:

.. list-table::
   :header-rows: 1

   * - class
     - cts A
     - cts B
     - global_route A
     - global_route B
   * - link inputs (``gl_*``)
     - 131, -59.1 ps
     - 131, -58.1 ps
     - none
     - none
   * - pixel input (``px_ready``)
     - 3, -37.2 ps
     - 3, -23.0 ps
     - 1, -3.4 ps
     - none
   * - memory pins
     - 278, -22.4 ps
     - 287, -23.4 ps
     - 1, -0.1 ps
     - 2, -1.9 ps
   * - scan shift, one clock gate
     - 1, -1.8 ps
     - 16, -5.3 ps
     - none
     - 2, -5.1 ps
   * - scan shift, across clock gates
     - 3, -1.9 ps
     - 8, -5.3 ps
     - none
     - none
   * - register to register, engine pins
     - none
     - none
     - none
     - none

The link inputs end at ``u_intake.in_data[127:0]``, ``in_kind[1:0]`` and
``in_valid``, whose leaves hang at the foot of the tree (23 levels, of 10 to
23). They arrive only 2 to 8 ps after the mean at the fast corner, yet fail
by 58 ps, because the input's 0 ps is counted from the reference register's
early arrival and the capture takes the late one, and the 5% derates part
these by some 40 ps on a 300 ps tree. From revision B's tree (the path at
cts, after repair)::

    291.1 ^ u_pixwr.g_skid[2].u_skid.g_slot[3].stored[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    291.1 v input external delay
    341.8 ^ u_intake.in_data[110]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    349.8   clock uncertainty
    355.6   library hold time

The memory pins are the write data of the two bank-1 parameter memories and
the address of the list memories. Each memory's clock buffer hangs beside a
register leaf, and the write registers sit behind the write gate, so the
memory is clocked about 50 ps after the registers that feed it, against a
hold time of 50 ps::

    291.3 ^ u_parambuf.macro_wdata[50]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    344.7 ^ u_parambuf.u_half1_bank1.u_macro/clk (fakeram_256x128)
    -33.8   clock reconvergence pessimism
     50.0   library hold time

At global_route the repair put 1,249 (B) and 1,069 (A) buffers before 981
and 953 pins, of which 4 (B) and 2 (A) failed and 35 and 13 lay under the
4 ps margin. Every one of those pins ended 11 ps or more above hold, setup
WNS stayed at 32.0 ps (B) and every endpoint was mended, so neither setup,
slew nor the margin stopped or drove the repair. It padded ends that met
hold narrowly, which the margin does not ask for. The same padding took 165
ends in the release's ECO of revision B.

Fixes
-----

* The memories are clocked from three levels above their own leaves
  (``top_memory_clock_lift``, 0e7254e). Their read paths gain as much. The
  lifted clock wires load the upper tree, and the link inputs, under the
  same branch, then fail by 66 ps (B) and 71 ps (A).
* Hold is repaired without padding (b98d089, 4b7e9af), to 5 ps at cts and
  global_route and 7 ps in the ECO. The margins come from the release's
  final layouts, timed by the flow and compared endpoint by endpoint with
  sign-off's extracted hold. On placement and global-route estimates the
  flow was optimistic by 0.2 ps at the median, 3.8 to 4.9 ps at the 99th
  percentile and up to 15.6 ps at the fast corner. With the flow's own
  extraction it was at most 4.7 ps at the fast and 6.8 ps at the slow corner.
  The comparison was a session of its own on the release's databases and
  sign-off's reports, and is not kept in the flow.
* The repairs take the kit's delay cells HB1xp67 to HB4xp67 (1e79cdb). At the
  fast corner HB4xp67 takes about 29 ps, where BUFx2 takes 11. In revision B
  the first global routes then came out one track over on two gcell edges in
  the strip under the vertical channel (x 243 um), where no hold cell lay.
  A layer adjustment of 0.14 instead of 0.15 clears them in both revisions.

Results
-------

.. list-table::
   :header-rows: 1

   * - commit
     - rev
     - hold cells cts
     - global_route
     - ECO
     - final DEF
     - setup WNS cts, global_route
     - insertion (SS, cts)
   * - 333c191 (release)
     - A
     - 1,367
     - 1,083
     - 118
     - 2,568
     - 74.8, 80.8 ps
     - 537.9 ps
   * - 333c191 (release)
     - B
     - 1,516
     - 1,249
     - 201
     - 2,966
     - 19.8, 32.0 ps
     - 515.4 ps
   * - 0e7254e
     - A
     - 1,045
     - 722
     -
     -
     - 65.2, 56.5 ps
     -
   * - 0e7254e
     - B
     - 935
     - 966
     -
     -
     - 22.1, 32.6 ps
     -
   * - 4b7e9af
     - A
     - 979
     - 34
     -
     -
     - 65.4, 69.1 ps
     -
   * - 4b7e9af
     - B
     - 872
     - 88
     -
     -
     - 22.1, 34.8 ps
     -
   * - 1e79cdb (hold-01)
     - A
     - 392
     - 35
     - 24
     - 451
     - 5.0, 56.7 ps
     - 547.3 ps
   * - 1e79cdb (hold-02)
     - B
     - 343
     - 86
     - 12
     - 441
     - 17.6, 30.2 ps
     - 527.1 ps

Insertion is the latest top-level register at the slow corner, derated.
Global routing ended without overflow in every run but 1e79cdb's B at 0.15.
Hold-01 and hold-02 routed with no router violation and no DRC, and the
final stage gave setup +80.5 ps (A) and +48.0 ps (B), hold +7.0 and +7.2 ps.
240b34c lifts the memory clocks with a proc of its own, and its cts
databases are the same to the bit as 1e79cdb's.

Sign-off
--------

Sign-off's slack, electrical and clocks groups passed on hold-01 and hold-02
(``signoff run signoff/scrubbird_rast.toml -D rev=REV --only
slack,electrical,clocks``), and its power group was run alone. Insertion and
skew are ``make CHECK_STAGE=final check-clock`` on those runs' parasitics,
with the release's engine.

.. list-table::
   :header-rows: 1

   * - figure
     - release A
     - hold-01 (A)
     - release B
     - hold-02 (B)
   * - hold cells in the final DEF
     - 2,568
     - 451
     - 2,966
     - 441
   * - hold slack (FF)
     - +9.3 ps
     - +6.2 ps
     - +9.3 ps
     - +6.7 ps
   * - setup slack (SS)
     - +82.0 ps
     - +82.5 ps
     - +41.7 ps
     - +43.7 ps
   * - port registers from the mean (limit 47.2 ps)
     - 10.1 ps
     - 15.4 ps
     - 7.7 ps
     - 17.0 ps
   * - insertion, flat (limit 600 ps)
     - 512.0 ps
     - 519.4 ps
     - 492.1 ps
     - 506.4 ps
   * - skew, flat (limit 100 ps)
     - 38.7 ps
     - 46.6 ps
     - 34.3 ps
     - 48.8 ps
   * - power
     - 230.7 mW
     - 230.4 mW
     - 230.9 mW
     - 230.5 mW

Skew grew by 8 to 15 ps, as the lifted memory clocks load the upper tree and
delay the top level's own registers under it. The link inputs now take 2.1
(B) and 2.5 (A) delay cells each at cts, where the release took 5.5
buffers. Clocking them earlier, by up to the 47 ps that the port budget
allows, was tried in an uncommitted variant, with a new leaf for the link
registers of each old leaf, fed from higher in the tree. In B it put them 20
to 59 ps ahead of the mean at the slow corner, one leaf past the budget, and
the paths out of them and their scan neighbours then failed instead (384
hold cells at cts without it, 427 with it). In A the wire to the higher tap
gave back the gain. It was left out. The scan-shift class (at most 20
endpoints at cts) was left to the repair, and no chain was stitched anew.

With the release 1.1 engine
---------------------------

The engine's own hold work (run record "Hold repair in the engine") changes
its views, and the block was built again on them at 71426bf (``make REV=a
final-top`` and ``make REV=b final-top``). At that commit the report procs of
this record are named ``report_top_hold_classes`` and its helpers, since the
engine's procs of the same names had replaced them, and the block's global
routing hands on at most two gcell edges one track over to detailed routing:
with the new engine, revision B's first routes came out one track over on one
edge beside the south pins, at adjustments of 0.14, 0.12 and 0.08 alike, and
a build with the engine's clock gate left in place put two edges elsewhere.
Detailed routing left no violation in either revision.

.. list-table::
   :header-rows: 1

   * - figure
     - A
     - B
   * - hold cells in the final DEF
     - 398
     - 495
   * - sign-off's setup and hold slack (``--only slack,electrical,clocks``,
       all passing)
     - +83.5 ps, +6.2 ps
     - +33.4 ps, +6.6 ps
   * - flow's setup slack at cts
     - +84.2 ps
     - +6.5 ps
   * - insertion and skew, flat (``make check-clock``)
     - 508.8 ps, 34.2 ps
     - 500.2 ps, 41.5 ps
   * - flat paths across the engines' boundary (``make check-flat``)
     - setup +215.8 ps, hold +20.9 ps
     - setup +160.6 ps, hold +21.8 ps

Revision B's setup at cts is held by ``px_ready``'s paths into the pixel
writer's merge units (+6.5 ps); the path was not traced further.
