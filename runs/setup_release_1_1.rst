Setup slack in release 1.1
==========================

Release 1.1 signed off with less setup slack than release 1.0 in the engine
and in the block's revision B, from the same RTL, netlists and limits. This
record traces the loss on the routed layouts and sign-off results of the
release 1.0 release run at 7af7da3 and the release 1.1 record run at
7082470, at the slow corner (SS) in the functional mode.

.. list-table::
   :header-rows: 1

   * - level
     - release 1.0 release run
     - release 1.1 record run
   * - ``rast_engine`` A
     - +54.2 ps
     - +36.1 ps
   * - ``rast_engine`` B
     - +52.9 ps
     - +41.2 ps
   * - ``scrubbird_rast`` A
     - +82.0 ps
     - +83.5 ps
   * - ``scrubbird_rast`` B
     - +41.7 ps
     - +33.4 ps

In the engine the clock is not the cause. The worst paths of 1.1 take 25 to
140 ps more data delay than in 1.0, nearly all of it in their cells, because
the setup repair of the clock tree stage kept a resizing of the whole engine
in 1.1 that it had taken back in 1.0. Against 1.0's final netlists, 3,530 (A)
and 4,446 (B) of the synthesized cells are LVT in 1.1 where they were SLVT,
most of them on paths that met. In the block's revision B the limit is ``px_ready``, whose hold delay cell
sits on the net that all of its loads share, and in 1.1 that cell is slower.

Method
------

Sign-off's own reports (``setup.rpt`` and the endpoint figures of each run's
``timing/func/SS`` folder) give the worst paths. For more, each routed
layout was timed again in an OpenSTA session of its own (OpenROAD, 4
threads) with sign-off's layout database, SS parasitics, libraries and the
committed SDC, clocks propagated. These sessions reproduce sign-off's worst
setup slack of every level and run in the table above to 0.1 ps. Endpoints
of 1.0 and 1.1 were matched by name, since the netlists are the same, and
the 60 worst paths of 1.1 were timed again in 1.0 through the same cells.

Below, 1.0 stands for the release 1.0 release run at 7af7da3 and 1.1 for the
release 1.1 record run at 7082470. The flow's own stage figures are
estimates (placement or global-route parasitics). The clock tree stage was
also run again, from copies of the record run's and the release run's
placed databases, with the stage script of 7082470 stopped before its
repair, to read the estimate after each step.

The engine
----------

Worst paths
~~~~~~~~~~~

From sign-off's reports, in ps. Launch and capture are the clock arrivals at
the registers' (or the memory's) clock pins, late and early derated, and the
data delay runs from the launch clock pin to the endpoint.

.. list-table::
   :header-rows: 1

   * - run, rev
     - start
     - end
     - slack
     - launch
     - capture
     - skew
     - data
   * - 1.0, A
     - ``lanes[2].lane_unit.quadratic7[9]``
     - ``lanes[2].lane_unit.falloff8[3]``
     - +54.2
     - 195.8
     - 164.6
     - -31.2
     - 828.9
   * - 1.0, A
     - ``lanes[1]`` accumulator memory
     - ``lanes[1].lane_unit.product_high12[23]``
     - +56.2
     - 217.2
     - 170.0
     - -47.2
     - 799.9
   * - 1.0, B
     - ``lanes[1]`` accumulator memory
     - ``lanes[1].lane_unit.product_low12[13]``
     - +52.9
     - 216.8
     - 163.6
     - -53.2
     - 794.3
   * - 1.1, A
     - ``coverage.s1_divide[1]``
     - ``coverage.s2_radicand[22]``
     - +36.1
     - 203.2
     - 168.5
     - -34.7
     - 845.3
   * - 1.1, A
     - ``coverage.rows[3].row_unit.root_first[0]``
     - ``coverage.rows[3].row_unit.u_product[9]``
     - +37.6
     - 200.4
     - 169.0
     - -31.4
     - 856.6
   * - 1.1, B
     - ``lanes[2].lane_unit.sheared4[9]``
     - ``lanes[2].lane_unit.scale_x_high5[19]``
     - +41.2
     - 195.8
     - 164.0
     - -31.8
     - 848.5
   * - 1.1, B
     - ``coverage.s1_divide[1]``
     - ``coverage.s2_valid``
     - +42.8
     - 200.6
     - 190.3
     - -10.3
     - 841.8

The skew of about -31 ps on register paths is the 5% derate on the uncommon
part of the tree, of which clock reconvergence pessimism gives back 20 to
27 ps. It is the same in both runs. The worst paths of 1.1 are new ones:
timed through the same cells in 1.0, they had +63 to +177 ps.

Where the loss lies
~~~~~~~~~~~~~~~~~~~

Over the endpoints below 60 ps in 1.1, each against its own worst path in
1.0, the change of slack splits as follows (mean, in ps, positive where it
adds slack).

.. list-table::
   :header-rows: 1

   * - part
     - A (221 endpoints)
     - B (115 endpoints)
   * - slack
     - -37.6
     - -39.6
   * - capture clock
     - +3.1
     - +7.4
   * - reconvergence pessimism
     - +1.2
     - +2.8
   * - setup time
     - +0.3
     - +0.2
   * - launch clock and clock to output
     - +2.8
     - +2.0
   * - data delay in cells
     - -45.4
     - -52.7
   * - data delay in wires
     - +0.4
     - +0.6
   * - delay of hold cells on the paths, 1.0 and 1.1
     - 0.0 and 0.0
     - 0.0 and 0.2

The 60 worst paths of 1.1, timed through the same cells in 1.0, lost 60.7 ps
each in B (from +109.9 to +49.2 ps on average). Per path, cells that went
from SLVT to LVT account for 51.5 ps (452 stages), other changes of cell for
9.0 ps (51 stages), and the 775 stages that kept their cell for 0.5 ps. In A,
52 of the 60 paths could be traced in 1.0. They lost 65.2 ps each, 34.2 ps
of it in cells that went from SLVT to LVT (289 stages) and 24.3 ps in
buffers that differ between the runs. The worst path of B, in both runs
through the same cells (delay of each stage with its input wire, and
arrival)::

    stage           release 1.0               release 1.1
    QN              sheared4[9]      263.9    sheared4[9]       264.5
    _102360_/Y      AND2x2 SLVT  30.0 294.0   AND2x2 LVT   35.4  300.0
    _105511_/Y      AO21x1 SLVT  26.6 320.5   AO21x1 LVT   32.3  332.3
    _105521_/Y      INVx2 SLVT   31.1 392.5   INVx1 LVT    55.9  434.7
    _115994_/Y      OR3x1 SLVT   35.4 476.9   OR3x1 LVT    42.7  534.0
    _116104_/Y      AOI21x1 SLVT 17.8 746.6   AOI21x1 LVT  25.9  834.0
    _125822_/Y      AO21x1       25.0 957.2   AO21x1       25.2 1044.3
    slack                            +126.6                     +41.2

The memories
~~~~~~~~~~~~

The accumulators are clocked higher in the tree in 1.1, and their clock pins
see the clock 28 to 49 ps earlier (late arrival at ``wclk``, SS):

.. list-table::
   :header-rows: 1

   * - lane
     - A, 1.0
     - A, 1.1
     - B, 1.0
     - B, 1.1
   * - 0
     - 220.1 ps
     - 186.7 ps
     - 219.1 ps
     - 190.7 ps
   * - 1
     - 217.8 ps
     - 186.3 ps
     - 217.5 ps
     - 189.7 ps
   * - 2
     - 211.7 ps
     - 167.1 ps
     - 207.3 ps
     - 167.3 ps
   * - 3
     - 213.2 ps
     - 164.5 ps
     - 214.3 ps
     - 168.5 ps

The read paths gained, so the memories no longer set the engine's slack: in
B the worst path of 1.0, from lane 1's memory to ``product_low12[13]``, went
from +52.9 to +84.1 ps, and the endpoints whose worst path starts at a
memory gained 22.8 ps on average (9.5 ps in A, where the cells on those paths
went to LVT as well). The write inputs have over 580 ps in both runs.

The repair at the clock tree
----------------------------

Before detailed routing, the router's setup repair sizes every cell of the
design together, for slack and for area, on paths that met as well as on
failing ones. The result is kept unless the worst slack ends below where it
began. Its result comes out at about +21 to +29 ps on the flow's estimate,
so the repair's outcome turns on the slack at which it starts. From the
stage logs of the two runs, on the flow's estimate:

.. list-table::
   :header-rows: 1

   * - run, rev
     - slack before the repair
     - outcome
   * - 1.0, A
     - +42.1 ps
     - taken back (it ended at +25.4 ps)
   * - 1.0, B
     - +35.6 ps
     - taken back (+23.9 ps)
   * - 1.1, A
     - +21.2 ps
     - kept at +21.3 ps, with 6,536 cells resized (4,079 of them to
       another threshold voltage, 508 to a smaller size) and 346 buffers
       removed, and kept again at global routing with 734 cells resized
   * - 1.1, B
     - -41.8 ps, 9 endpoints
     - kept at +21.8 ps, with 8,090 cells resized (4,599 of them to
       another threshold voltage, 1,197 to a smaller size) and 245 buffers
       removed

The count of SLVT cells in the engine's netlists shows the change (placed
cells without taps, fill and decaps):

.. list-table::
   :header-rows: 1

   * - layout
     - A, 1.0
     - A, 1.1
     - B, 1.0
     - B, 1.1
   * - placed
     - 4,548 of 69,114
     - 4,765 of 69,125
     - 5,465 of 69,071
     - 4,723 of 69,105
   * - final
     - 5,040 of 75,997
     - 971 of 69,998
     - 5,934 of 76,125
     - 1,098 of 70,554

After the tree, 1.1 adds three steps: the memories' clock two buffers up
the tree, the scan chains ordered by clock leaf, and clock gates moved up
the tree for the link inputs' hold. The stage run again on
copies of the placed databases gives the flow's estimate after each step:

.. list-table::
   :header-rows: 1

   * - placed database, stage
     - after the tree
     - after reordering the chains
     - before the repair
     - repair
   * - 1.1, A, stage of 7082470
     - +44.7 ps
     - -43.7 ps
     - -10.9 ps
     - kept
   * - 1.1, B, stage of 7082470
     - +19.9 ps
     - -50.5 ps
     - -43.9 ps
     - kept
   * - 1.1, B, memories clocked at their leaves
     - +26.4 ps
     - +19.4 ps
     - +19.4 ps
     - kept
   * - 1.0, B, stage of 7082470
     - +47.5 ps
     - +33.0 ps
     - +33.0 ps
     - taken back
   * - 1.0, B, with the steps of 7af7da3
     - +36.8 ps
     - none
     - +36.8 ps
     - taken back at +23.9 ps, as in the release run

No clock gate moved in either revision of the record run (the stage logs
no move), and the second reordering took B's estimate from -50.5 to
-43.9 ps. The design repair of slew and load that runs first
inserted 4 buffers (A) and 2 (B), and the setup repair then started from
+21.2 ps (A) and -41.8 ps (B).

*Reordered chains.* A scan register drives its shift link from the same
``QN`` pin as its logic, and the order by leaf joins registers that are far
apart. In the final layouts the links from register to register grew from
about 20 mm to 28 mm in all, and the longest from 28 um to 109 um. On the
tree's estimate the worst link of B loads the input queue's read pointer::

    after the tree            1.9 fF   67.9 ps  inq.read_pointer[1]$_SDFFE_PP0P_/QN
    after the reordering     13.3 fF  121.3 ps  inq.read_pointer[1]$_SDFFE_PP0P_/QN
                                                coverage.s0_dx0[15]$_DFF_P_/D  +19.9 -> -50.5 ps

and in A a lane's ``quadratic7[0]`` register drove 24.0 fF at 305 ps of slew
(184.6 ps from its clock), -43.7 ps to ``falloff8[2]``.

.. list-table::
   :header-rows: 1

   * - scan links, final layout
     - A, 1.0
     - A, 1.1
     - B, 1.0
     - B, 1.1
   * - total length
     - 19.9 mm
     - 28.0 mm
     - 20.1 mm
     - 28.7 mm
   * - median, 99th percentile
     - 1.5, 7.9 um
     - 1.8, 17.0 um
     - 1.5, 7.8 um
     - 1.7, 19.5 um
   * - longest
     - 26.7 um
     - 109.5 um
     - 28.2 um
     - 108.1 um
   * - over 20 um
     - 5
     - 74
     - 8
     - 95

*Memory clocks in B.* On B's 1.1 placement the four memories' clock buffers
hang on the same tree net as the coverage unit's clock gates and the branch
that clocks the input queue (``clknet_leaf_7_clk``). With their load, that
net has 66.6 ps of slew and the next buffer takes 64.6 ps, so the read
pointer is clocked 70 ps after the coverage registers that it feeds, and the
tree alone left +19.9 ps, below the repair's result. On 1.0's placement the
same step added slack (+36.8 to +47.5 ps), so in B the placement decides as
much as the step. The floorplan, power grid and scan databases of the two
runs are the same to the bit. They differ from global placement on, the
only stage before the tree whose script changed, where 1.1 holds the drain
output buffers at their size.

Revision B of the block
-----------------------

Every path below +80 ps in revision B starts at ``px_ready``, in both runs.
The worst at sign-off, input delay 420 ps from the mean arrival::

    release 1.0                                      release 1.1
    904.5   input external delay                      904.7
    939.2   port_buffer_434/Y  BUFx4                  938.4   port_buffer_434/Y  BUFx4
    971.6   hold6784/Y  BUFx4                        1006.1   hold5660/Y  HB3xp67
   1000.0   hold6785/Y  BUFx4
   1005.2   _21493_/Y  INVx2 SLVT                    1014.6   _21493_/Y  INVx1 SLVT
   1268.2   u_pixwr.g_merge[1].u_merge.room/D        1281.2   u_pixwr.g_merge[1].u_merge.room/D
   1363.4   capture clock                            1367.5   capture clock
    +41.7   slack                                     +33.4   slack

.. list-table::
   :header-rows: 1

   * - part
     - release 1.0
     - release 1.1
     - change of slack
   * - hold cells on ``px_ready``
     - 60.8 ps (two BUFx4)
     - 67.7 ps (one HB3xp67)
     - -6.9 ps
   * - next inverter
     - 5.2 ps
     - 8.5 ps
     - -3.3 ps
   * - port buffer and the logic after the inverter
     - 297.7 ps
     - 300.3 ps
     - -2.6 ps
   * - capture clock
     - 420.4 ps
     - 424.5 ps
     - +4.1 ps
   * - setup time
     - 23.5 ps
     - 22.9 ps
     - +0.6 ps

On the flow's estimate after the tree the same input limits revision B, at
the merge unit's clock gate enable: +19.8 ps in 1.0 and +6.5 ps in 1.1. There
the reference register's mean arrival came 7.3 ps later, the delay cell took
79.7 ps against 72.2 ps for the two buffers, and the inverter after it, now
an INVx1 driven at 44 ps of slew, 12.7 ps against 6.7 ps. The gate's clock
came 10.7 ps later.

The delay cell serves three registers of the output stage. Before the hold
repair at the tree, the flow's report lists only ``tile_sent`` (-20.8 ps),
``px_valid`` (-7.9 ps) and ``locked`` (-7.8 ps) among the ``px_ready`` ends.
The repair put its delay cell after the port buffer, ahead of the fork, so
every load of ``px_ready`` carries it, the merge units too. Sign-off's
parasitics of the record run, from ``px_ready``:

.. list-table::
   :header-rows: 1

   * - endpoint
     - setup (SS)
     - hold (FF)
   * - ``g_merge[1].u_merge.room``
     - +33.4 ps
     - +64.5 ps
   * - ``g_merge[0].u_merge.u_head_gate`` enable
     - +36.5 ps
     - +152.1 ps
   * - ``g_merge[0].u_merge.room``
     - +65.6 ps
     - +49.8 ps
   * - ``locked``
     - +141.8 ps
     - +17.0 ps
   * - ``px_valid``
     - +203.0 ps
     - +21.5 ps
   * - ``tile_sent``
     - +227.7 ps
     - +17.2 ps

The delay cell takes 67.7 to 76.8 ps at SS and 31.3 to 34.2 ps at FF.
Without it the merge units would keep about 15 ps of hold or more. In
revision A the repair put its cells after the fork, and the worst
``px_ready`` path of 1.1 carries none (+83.5 ps, against +82.0 ps for 1.0's
worst, which carried three buffers).

Proposals
---------

Both were tried on copies of the flow of 7082470 outside the repository,
from the record run's placed databases. The flow and the constraints in the
repository are unchanged.

*Engine: setup repair of failing paths only.* With the router's setup repair
at the tree and at global routing cut to steps that change a few cells at a
time, each timed (an option of the router, which a hook proc in ``tools/``
would carry, as for the hold repair), the repair at the tree of B changed 24
cells, and none elsewhere:

.. list-table::
   :header-rows: 1

   * - figure
     - A, record run
     - A, variant
     - B, record run
     - B, variant
   * - sign-off setup and hold (``--only slack``)
     - +36.1, +5.4 ps
     - +56.4, +4.7 ps
     - +41.2, +7.9 ps
     - +56.7, +9.5 ps
   * - endpoints below 60 ps
     - 221
     - 7
     - 115
     - 1
   * - flow's final setup and hold
     - +30.3, +6.3 ps
     - +48.0, +6.9 ps
     - +34.7, +6.7 ps
     - +49.2, +8.6 ps
   * - hold buffers in the final layout
     - 696
     - 746
     - 984
     - 1,000
   * - SLVT cells, final
     - 971
     - 5,254 (7.5%)
     - 1,098
     - 5,227 (7.4%)
   * - sign-off power, of it leakage (``--only power``)
     - 44.06, 0.63 mW
     - 44.18, 0.66 mW
     - 44.25, 0.63 mW
     - 44.35, 0.66 mW

Detailed routing left no violation and no antenna fault in either variant,
and sign-off's electrical group (slew, load and fanout) passed on both. The
variants' SLVT share stays far under the limit of 35%, and their power is
0.1 mW above the record run's, still under release 1.0's 44.65 mW. Their IR
drop was not run. Bounding the length of a reordered scan
link, or buffering the long ones at their far end, would keep the repair's
start above its result as in 1.0, but it was not tried.

*Revision B: ``px_ready``'s hold at the output stage.* Delay cells placed
before the D pins of the three output-stage registers ahead of the hold
repair at the tree (HB3xp67 before ``tile_sent``, HB2xp67 before
``px_valid`` and ``locked``) left no ``px_ready`` end below hold, so the
repair put nothing on ``px_ready``'s net. On the record run's engine views:

.. list-table::
   :header-rows: 1

   * - figure
     - B, record run
     - B, variant
   * - sign-off setup and hold (``--only slack``)
     - +33.4, +6.6 ps
     - +102.9, +6.1 ps
   * - flow's setup at the tree
     - +6.5 ps
     - +87.5 ps
   * - flow's final setup and hold
     - +31.3, +7.1 ps
     - +103.6, +7.3 ps
   * - hold cells in the final layout
     - 495
     - 500 and the three placed before the repair

The worst path at sign-off is still ``px_ready`` to ``g_merge[1]``'s
``room``, now without a delay cell, and the ``px_ready`` ends keep 12.4 ps
(``locked``) or more of hold at FF. Detailed routing left no violation, and
sign-off's electrical group passed.

Not traced or not run
---------------------

Of sign-off, only the slack and electrical groups were run on the variants
(and the power group on the engine's). How the held
drain buffers change the engine's placement was not traced. The launch of
A's ``root_first[0]`` paths, 44.7 ps later in 1.1 than in 1.0, was not
traced, although a long scan link on its output is likely. The block was
not built on the engine variant, and revision A of the block was not tried
with the second proposal. The scan shift mode and the fast corner's setup
were not compared.
