Engine setup repair and hold cells for release 1.2
==================================================

Release 1.1's engine signed off at +36.1 ps (A) and +41.2 ps (B) of setup
slack, below release 1.0's +54.2 and +52.9 ps, and its final layouts carried
696 and 984 hold cells. This record changes the engine's clock tree and
global routing stages in four steps and gives the figures of each. Every
run started from the placed databases of the flow at bf99e94 (``make
REV=a|b final-engine`` with the placement kept). The layouts of bf99e94 equal
those of release 1.1's record run in every flow figure below, and sign-off's
slack group on their final DEFs gave the record run's figures again. Stage
figures are the flow's estimates, with the memories' typical views. Sign-off
figures come from ``signoff run signoff/rast_engine.toml --only
slack,electrical`` and ``--only power`` on the final DEFs of 83f7ac6.

Setup repair
------------

Before detailed routing the router's default setup repair sizes every cell
together and keeps the result unless the worst slack ends below where it
began (run record "Setup slack in release 1.1", section "The repair at the
clock tree"). At bf99e94 it still did so at the tree, where it resized 6,536
cells in A (4,079 of them to another threshold voltage) and 8,090 in B
(4,599), most of them on paths that met.

The tree and global routing stages now call ``repair_setup_to``, a proc of
the layout hooks that cuts the router's setup repair to steps that change a
few cells of the paths below a margin. At a margin of 0 (59c1aec) the tree
stage changed 0 (A) and 24 (B) cells, and the final layouts kept 5,254 and
5,227 SLVT cells. Since B's worst path at the tree then sat at +32.3 ps,
and sign-off's setup came out 15 to 25 ps above the flow's estimate at the
tree in each run with the new repair, the margin went to 40 ps (83f7ac6).
Each row below has the delay cells and memory relays of the next section.

.. list-table::
   :header-rows: 1

   * - margin
     - cells resized at the tree, A and B
     - flow's final setup, A and B
     - sign-off setup, A and B
   * - 0 ps (7244398)
     - 0 and 3
     - +47.6 and +43.8 ps
     - not run
   * - 20 ps
     - 10 and 18
     - +42.3 and +42.3 ps
     - not run
   * - 30 ps
     - 29 and 41
     - +51.4 and +49.9 ps
     - +59.2 and +57.5 ps
   * - 40 ps (83f7ac6)
     - 78 and 91
     - +57.4 and +60.7 ps
     - +66.7 and +67.9 ps

No cone of logic is rebuilt any more (bf99e94 rebuilt 808 in A).

Hold cells
----------

The engine's hold repair now takes the kit's delay cells (HB1xp67 to
HB4xp67, LVT) and bars them again after each repair, as the top level's
does (2faefc8). With the setup repair at margin 0, the final layouts carry
572 (A) and 696 (B) hold cells instead of 746 and 1,000, and sign-off read
+56.8/+2.9 ps (A) and +57.0/+7.9 ps (B) for setup and hold.

B's extra hold cells came from the memories' clocks. Each memory's clock
buffer was fed from the net two buffers above its nearest register leaf. B's
tree is one level shallower on the lanes' side, so that climb ended on the
same net for all four memories, ``clknet_leaf_7_clk``, which also clocks
three of the coverage unit's clock gates and four branches of the tree. Its
driver stands 43 to 155 um from the memories' buffers, and with their wires
the net's estimated wire load came to 39.7 fF. The class report before the
repair at the tree (``cts_before.hold``, B, bf99e94)::

    class                                 failing   < 10.0   worst ps    skew ps
    data, different gate trees                 73      176      -32.1      -43.4
    memory pin                                  0       14        6.1       -0.6
    scan, different gate trees                 21      156      -29.3      -23.3

The same report on the tree alone, before the memories joined it and before
the chains were reordered, gave B 112 data ends across gate trees below the
margin (worst -5.1 ps, mean skew -28.5 ps), against A's 61. With the
memories' wires on that net the branches behind it came later, and the
class grew to 190 ends (worst -31.9 ps, mean skew -42.7 ps). In A the climb
ends on three nets lower in the tree. A larger driver on the net did not
help, since the delay lies in its wire.

Each memory now takes its clock through a relay of its own, placed beside
the root buffer and fed from the root's net (7244398), so its wire loads no
net of the tree. The memory inputs keep their early clock and drop out of
the classes below the margin in both revisions (B, 83f7ac6)::

    class                                 failing   < 10.0   worst ps    skew ps
    data, different gate trees                 22       80       -5.2      -28.3
    scan, different gate trees                 21      156       -5.6      -22.8

The tries, on B before the repair at the tree, with the delay cells and the
setup repair at margin 0:

.. list-table::
   :header-rows: 1

   * - memory clock
     - data ends across gate trees below 10 ps, worst
     - memory inputs below 10 ps, worst
     - hold cells at the tree
     - setup at the tree
   * - two buffers up (bf99e94)
     - 176, -32.1 ps
     - 14, +6.1 ps
     - 512
     - +32.3 ps
   * - two up, short of a net that clocks a gate
     - 114, -11.0 ps
     - 196, -2.1 ps
     - 632
     - +27.9 ps
   * - three up
     - 338, -18.4 ps
     - 22, +4.4 ps
     - 568
     - +25.9 ps
   * - four up (the root's net)
     - 407, -11.4 ps
     - none
     - 535
     - +25.9 ps
   * - two up, the net's driver a BUFx24
     - 174, -30.7 ps
     - 22, +4.8 ps
     - 522
     - +31.9 ps
   * - two up, memory buffer beside the net's driver
     - 116, -9.0 ps
     - 316, -198.7 ps
     - 1,739
     - -119.2 ps
   * - one relay for all four, two up
     - 106, -6.2 ps
     - 293, -28.7 ps
     - 805
     - +37.7 ps
   * - one relay for all four, on the root's net
     - 104, -5.4 ps
     - 68, -0.5 ps
     - 457
     - +38.4 ps
   * - a relay each, three up
     - 305, -9.1 ps
     - 38, +0.9 ps
     - 515
     - +39.1 ps
   * - a relay each, on the root's net (kept)
     - 80, -5.2 ps
     - none
     - 370
     - +25.9 ps

In A the kept relays take the hold cells at the tree from 436 to 414 and
the data ends across gate trees below the margin from 75 to 59. The lower
setup of B at the tree is mended by the margin of the setup repair above.

Results
-------

Sign-off at 83f7ac6, where the slack, electrical and power groups passed
in both revisions::

    A  figures: period_ns=0.943 setup_slack_ns=0.066733 hold_slack_ns=0.005532
    B  figures: period_ns=0.943 setup_slack_ns=0.067853 hold_slack_ns=0.003291
    A  figures: power_mw=44.212
    B  figures: power_mw=44.309

.. list-table::
   :header-rows: 1

   * - figure
     - A, bf99e94
     - A, 83f7ac6
     - B, bf99e94
     - B, 83f7ac6
   * - setup and hold after the repair at the tree
     - +27.1, +10.0 ps
     - +50.4, +10.0 ps
     - +29.3, +9.8 ps
     - +50.5, +10.1 ps
   * - cells resized at the tree (to another Vt)
     - 6,536 (4,079)
     - 78 (66)
     - 8,090 (4,599)
     - 91 (69)
   * - cells resized at global routing (to another Vt)
     - 734 (267)
     - 9 (8)
     - 0
     - 11 (9)
   * - setup and hold after global routing
     - +25.5, +10.0 ps
     - +49.3, +10.1 ps
     - +25.0, +10.0 ps
     - +51.6, +10.1 ps
   * - hold cells added at the tree and at global routing
     - 635 and 61
     - 416 and 98
     - 816 and 200
     - 370 and 117
   * - hold cells in the final layout (delay cells of them)
     - 696 (0)
     - 514 (504)
     - 984 (0)
     - 487 (470)
   * - flow's final setup and hold
     - +30.3, +6.3 ps
     - +57.4, +6.9 ps
     - +34.7, +6.7 ps
     - +60.7, +3.6 ps
   * - sign-off setup and hold
     - +36.1, +5.4 ps
     - +66.7, +5.5 ps
     - +41.2, +7.9 ps
     - +67.9, +3.3 ps
   * - SLVT cells in the final layout
     - 971 of 69,998 (1.4%)
     - 5,331 of 70,275 (7.6%)
     - 1,098 of 70,554 (1.6%)
     - 5,292 of 70,225 (7.5%)
   * - sign-off power, of it leakage
     - 44.06, 0.63 mW
     - 44.21, 0.66 mW
     - 44.25, 0.63 mW
     - 44.31, 0.66 mW

Hold cells are the cells named ``hold`` and a number in each final DEF, and
the SLVT counts are those of ``checks/vt_share.py`` on ``final.v``. Detailed
routing left no violation and no antenna fault. The worst setup paths at
sign-off run from ``coverage.rows[0].row_unit.n[25]`` to
``root_remainder[3]`` (A) and from ``lanes[2].lane_unit.sheared4[19]`` to
``scale_x_high5[19]`` (B). B's worst hold end is the link input
``rec_valid`` at ``beat_valid`` (FF), whose minimum delay counts from the
mean clock arrival. The power of bf99e94 is release 1.1's record run's,
whose layouts are the same.

In the block
------------

The relays clock each memory about 30 ps earlier, and the engine's timing
views carry that: their minimum clock tree path at SS fell from 132 to 102
ps and the maximum rose from 184 to 187 ps (A, first table value). On these
views seven trial builds of the block (branch delays, raised input leaves,
no non-default rule on the clock nets, the setup repair cut to few cells,
no hold repair at global routing) needed 430 to 599 hold cells at the top
level in A and 661 to 855 in B, against release 1.1's 398 and 495, and A's
final setup came out between +44 and +80 ps. With the memories two buffers
up and the repairs otherwise as above, four block builds needed 384 to 459
in A and 311 to 419 in B.

So the engine keeps the two-buffer climb, and the relays are left out. The
climb alone left A's memory inputs short of hold at sign-off (-2.5 ps at FF,
``lanes[1]`` accumulator, from ``write14``) where the flow read +0.1 ps.
The repairs at the tree and at global routing therefore give the memories'
clock pins a hold uncertainty of 13 ps against the registers' 8 ps. On
those layouts (engine and block as in run record "The block's edges,
supply pins and px_ready for release 1.2"):

.. list-table::
   :header-rows: 1

   * - figure
     - A
     - B
   * - hold cells in the final layout
     - 622
     - 748
   * - flow's final setup and hold
     - +59.2, +7.0 ps
     - +57.8, +6.4 ps
   * - sign-off setup and hold (slack and electrical groups)
     - +66.9, +7.3 ps
     - +63.9, +7.4 ps

B still needs more hold cells than A (126 more, against 288 in release
1.1), for the cause given above.

Not run
-------

Of sign-off only the slack, electrical and power groups were run, so IR
drop, DRC, LVS and the rest are unchecked on these layouts. Neither the
equivalence check nor the scan shift simulation was run on the new final
netlists. The power of bf99e94 was not run again.
