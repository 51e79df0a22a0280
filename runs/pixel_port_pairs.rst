Pixel port at two Gaussians a pixel, and ERROR clears across a core reset
=========================================================================

Two faults of the RTL at 4ca96b8, mended together and laid out once.

Pixel port at two Gaussians a pixel
-----------------------------------

At N = 2 the four engines finish a tile every 32 cycles, so the port must
carry a tile in about 32. The bench's new case ``port_pairs`` (the sustained
workload's 64 tiles with two covering Gaussians each, after ``port_rate`` in
the ``loop`` run, ``px_ready`` at 1) fails above 35.2 cycles a tile from the
first beat of the 9th tile to the last beat of the 56th. On the RTL of
4ca96b8 it measured:

.. code-block:: text

   NOTE port_pairs: tile time ratio 1.3555
   NOTE port rate at N = 2: tiles 9 to 56 in 1966 cycles, 40.96 cycles a tile, worst 41
   ERROR the pixel port took 40.96 cycles a tile at N = 2, more than 35.2 (430 ready cycles unused)

The first change tried granted a column on the port only once its merge
queue was full, unless the other column held no beat, so that the port could
not be held at the drain rate by a column whose queue had run dry. It changed
no cycle of the case: the tiles that the port started were already full
ones. Probes in a scratch copy showed the engines finishing a tile every 164
cycles instead of 128. Each engine's drain was held by ``drn_ready`` for
about 680 cycles of the window, and lane 0 lost about 35 cycles a tile to
the drain's read-port takes. With exactly half a tile queued, an engine held
by a full queue restarts its drain too late to keep the second half of the
column's tile coming at the port's rate, the drains stall, and the engines
lose the read slots that the drain would have used. The grant rule was
taken back, and the queue depth swept in scratch copies of the RTL (Poppy,
seeds 1 to 4 gave the same cycles):

.. list-table::
   :header-rows: 1

   * - beats in each merge queue
     - cycles a tile, tiles 9 to 56
     - worst tile
     - R at N = 2
   * - 16 (4ca96b8)
     - 40.96
     - 41
     - 1.3555
   * - 17
     - 33.77
     - 35
     - 1.1650
   * - 18
     - 33.62
     - 35
     - 1.1587
   * - 20
     - 33.65
     - 37
     - 1.1572
   * - 24
     - 33.67
     - 38
     - 1.1621
   * - 32
     - 33.67
     - 38
     - 1.1787

Each merge now queues 18 beats (dad1e5c), which the specification's pixel
writer section gives as half a tile and two beats for the drain's restart.
The queues add 1,104 flip-flops to the top level: 33,741 synthesized cells
with 17,783 flip-flops, of which the skids and merges hold 13,458. The 12
``clk`` chains now hold 1,469 or 1,470 flip-flops each, so no port was
added. The 64-tile ``port_rate`` case still measures 32.00 cycles a tile
with no empty ready cycle, and the sustained workload's R fell from 1.0419
to 1.0416 in Poppy.

ERROR clear across a short core reset
-------------------------------------

The core took a clear of ERROR when ``clear_req_core`` was 1, the
acknowledge 0, its reset notice down and the fabric's notice down. The core
reset clears the acknowledge, and the fabric side withdraws its request only
when it sees the core's notice, which reaches the core two ``clk`` edges
later, after the notice may already have fallen. For a cycle or two the core
took the old request again and cleared bits flagged since the reset. The
core now takes no clear after its reset until it has seen the request line
low with its notice down (``clear_armed`` in ``rast_ahb``). The clear and
mirror handshakes were read for the same gap: the mirror's request is
acknowledged by a level that the core waits to see fall, and the fabric
reset withdraws the clear request in the same edge as it raises its notice,
which the core stretches by a cycle, so neither had it.

The bench's new part of the ``core_reset`` run repeats 192 trials: a stray
body beat sets LIST_OVERFLOW, ERROR is written with 0x2, ``rst_n`` falls a
quarter to twelve ``clk`` cycles after the write's transfer is issued and
stays low two or three cycles, a stray beat follows the first credit after
the reset by one or two cycles, and ERROR is read 40 ``hclk`` cycles after
STATUS.CORE_RESET falls. On the RTL of 4ca96b8, 13 of 192 trials read 0 (the
reset falling 0.75 to 4 cycles after the write), for seeds 1 to 5; on the
mended RTL none did.

Layout
------

Runs route-108 to route-112 took the top level of both revisions from
placement to GDS on the engine of release 1.2, which the flow rebuilt
unchanged. Figures are the flow's final ones on OpenRCX's extraction; hold
cells count the final DEF's cells named by the hold repairs (the drain
outputs' 1,104 delay cells, placed by design, are not counted).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - route-108
     - the full-queue grant (1ab904e)
     - A: +74.7 / +6.8 ps, 712 hold cells; B: +98.2 / -2.5 ps, 791 hold
       cells, of which 157 (A) and 232 (B) before the merge slots' scan
       inputs
   * - route-109
     - the top level's chains reordered by clock leaf after the tree, as
       the engine's are (cbe0fec)
     - A: +69.2 / +6.8 ps, 777 hold cells; B: +113.3 / -3.9 ps, 608; 75
       and 81 before the merge slots' scan inputs
   * - route-110
     - queues of 18 beats, the grant rule taken back (dad1e5c)
     - A: 149 tracks over at global routing (150 allowed), +81.2 / +7.1
       ps, 559 hold cells; B: 20 over, +47.6 / +7.1 ps, 1,134 hold cells
   * - route-111
     - one delay cell ahead of all the loads of a drain bit whose slots
       miss hold, in the ECO
     - B: 145 such cells and 144 repair cells in the ECO, 1,129 hold
       cells, +47.9 / +5.8 ps; not kept
   * - route-112
     - the same at global routing too
     - B: 185 and 111 such cells, 1,094 hold cells, +24.7 / +2.3 ps; not
       kept

Most hold cells of revision B stand before the skids' slots, on the engines'
drain bits, and most of them are put in at global routing (406 ends within
the 5 ps margin in route-110). On revision A's routed database, a skid slot
fed from ``u_engine0/drn_data[100]`` was clocked 16.6 ps later on the
extracted wires than on the tree's estimate, while the trunk that clocks the
engine came out 8.6 ps later. The block's tree is 17 buffers deep to match
the engines' insertion, and each of its long nets extracted with about 10%
more capacitance than estimated. The other large groups are the link inputs'
registers (265 to 344 cells, as in release 1.2) and the scan inputs of the
merge slots.

Record run
----------

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of 16c8daa with
an empty ``build/`` in 1 hour 11 minutes on 15 cores. The layouts equal
route-110's. ``build/verdicts/summary``:

.. code-block:: text

   rast_engine-a: SIGNOFF PASS rast_engine-a: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   rast_engine-b: SIGNOFF PASS rast_engine-b: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   scrubbird_rast-a: SIGNOFF PASS scrubbird_rast-a: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   check-own-a: PASS
   scrubbird_rast-b: SIGNOFF PASS scrubbird_rast-b: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   check-own-b: PASS
   compare-revisions: PASS

``make -k check-own-negative`` passed in the same clone. The bench's new
cases in the top level's sign-off, which runs the bench on Verilator:

.. code-block:: text

   NOTE port rate: 56 tiles from tile 9 in 1792 cycles, 32.00 cycles a tile, worst 32 ready cycles
   NOTE port rate at N = 2: tiles 9 to 56 in 1615 cycles, 33.65 cycles a tile, worst 35
   NOTE port_pairs: tile time ratio 1.1602
   NOTE clear before a core reset: 0 of 192 trials failed
   NOTE workload: 64 tiles, N = 8.00, 512 cycles a tile at 4 lanes, span 8532 cycles

The mutant check's survivors are 20 and 92 at the top level; 92 is the
drain queue bit that earlier draws numbered 91, since the mended RTL moved
the draw's numbering. The engine's figures equal release 1.2's, but its
power (44.19 and 44.34 mW) and the bench's figures.

.. list-table::
   :header-rows: 1

   * - figure
     - A, e6c5c4c
     - A, 16c8daa
     - B, e6c5c4c
     - B, 16c8daa
   * - setup and hold slack, top level
     - +108.7, +6.9 ps
     - +87.0, +5.6 ps
     - +79.4, +7.0 ps
     - +51.7, +7.1 ps
   * - hold cells, top level
     - 1,265
     - 559
     - 1,800
     - 1,134
   * - placed cells, top level
     - 42,711
     - 43,899
     - 43,397
     - 45,156
   * - cell area, top level
     - 9,018 um2
     - 9,533 um2
     - 9,038 um2
     - 9,639 um2
   * - power, top level
     - 234.43 mW
     - 234.67 mW
     - 234.97 mW
     - 235.24 mW
   * - static IR drop, top level
     - 1.80%
     - 1.80%
     - 1.56%
     - 1.56%
   * - insertion and skew across the hierarchy
     - 558.3 ps, 65.1 ps
     - 527.3 ps, 66.7 ps
     - 569.4 ps, 79.4 ps
     - 561.6 ps, 70.0 ps
   * - flat setup and hold across the engines' boundary
     - +128.5, +9.4 ps
     - +175.7, +20.0 ps
     - +114.2, +6.2 ps
     - +148.6, +5.6 ps
   * - global routing overflow among the slices
     - 49 tracks
     - 149 tracks
     - 11 tracks
     - 20 tracks
   * - tile time ratio, workload
     - 1.0417
     - 1.0415
     - 1.0417
     - 1.0415

Setup at the top level fell by 21.7 ps (A) and 27.7 ps (B) and stays above
release 1.0's +82.0 and +41.7 ps. The placed cells and power of the top
level rose with the 1,104 flip-flops of the queues' two more slots, and the
targets that release 1.2 set for them stay missed.

Release run
-----------

In a clean clone of 4837b9e, which adds the record's ``runs/signoff.csv``
and the documents to 16c8daa, with an empty ``build/``, ``make signoff
SIGNOFF_FLAGS=--release`` took 1 hour 7 minutes on 15 cores, beside a CI
run for its first quarter hour:

.. code-block:: text

   rast_engine-a: SIGNOFF PASS rast_engine-a: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   rast_engine-b: SIGNOFF PASS rast_engine-b: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   scrubbird_rast-a: SIGNOFF PASS scrubbird_rast-a: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   check-own-a: PASS
   scrubbird_rast-b: SIGNOFF PASS scrubbird_rast-b: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   check-own-b: PASS
   compare-revisions: PASS

Its figures equal the record's. In the same checkout ``make handoff`` and,
for each revision, ``make check-views``, ``make check-gds``, ``make
check-pins``, ``make check-pins-release`` and ``make check-handoff-sdc``
passed. The views' checks read, for revision A:

.. code-block:: text

   PASS views lef: rast_engine ... outline 202.230 x 113.130 um, 434 pins with 514 shapes
   PASS views timing: 2382 port checks at SS, TT, FF, view - flat from -9.52 ps (TT max drn_data[214]) to -1.48 ps (FF min drn_data[184])
   PASS views lef: scrubbird_rast ... outline 504.900 x 252.450 um, 600 pins with 697 shapes
   PASS views timing: 2814 port checks at SS, TT, FF, view - flat from -8.86 ps (TT max px_valid) to -2.21 ps (TT min hrdata[5])

and for revision B:

.. code-block:: text

   PASS views lef: rast_engine ... outline 207.252 x 106.650 um, 434 pins with 510 shapes
   PASS views timing: 2382 port checks at SS, TT, FF, view - flat from -9.18 ps (TT max drn_data[203]) to -1.69 ps (FF min drn_data[93])
   PASS views lef: scrubbird_rast ... outline 504.900 x 239.490 um, 600 pins with 697 shapes
   PASS views timing: 2814 port checks at SS, TT, FF, view - flat from -9.38 ps (SS max px_valid) to -2.04 ps (TT min px_data[0])

The pin lists' checks read, for both revisions alike:

.. code-block:: text

   PASS pin list scrubbird_rast a against release 1.1: 109 differences, all allowed in checks/pins/allowed.toml; ... 588 rows then, 697 now, 109 added, 0 removed, 0 moved, 0 layer, 0 resized, 0 direction
   PASS handoff sdc scrubbird_rast_func: 596 ports at SS,FF, largest difference 0.0000 ps setup and 0.0000 ps hold, 146 checks unconstrained in both
   PASS handoff sdc rast_engine_func: 431 ports at SS,FF, largest difference 0.0000 ps setup and 0.0000 ps hold, 68 checks unconstrained in both

The 109 added rows are the 99 shapes of the M9 supply straps (49 ``VDD``,
50 ``VSS``) and the ports of scan chains 40 to 44. The same checkout's
hand-off views give these clock tree path arcs at ``clk``, the lowest and
highest value of each arc's tables over both edges and the eight input
slews, in ps:

.. code-block:: text

   view  level           revision  earliest (min_clock_tree_path)  latest (max_clock_tree_path)
   SS    scrubbird_rast  A         361.58 .. 426.58                484.78 .. 559.27
   TT    scrubbird_rast  A         285.08 .. 337.64                386.11 .. 449.45
   FF    scrubbird_rast  A         245.34 .. 289.07                337.15 .. 390.87
   SS    scrubbird_rast  B         402.93 .. 472.49                515.37 .. 588.32
   TT    scrubbird_rast  B         326.91 .. 389.08                410.90 .. 479.40
   FF    scrubbird_rast  B         288.07 .. 338.83                359.85 .. 421.29
   SS    rast_engine     A         131.84 .. 179.28                183.34 .. 234.64

Its scan check (``make check-scan`` in the own checks) traced the same
chains in both revisions: 1,332 or 1,333 flip-flops in each engine chain,
1,469 (chains 32 and 43) or 1,470 in the top level's ``clk`` chains and 145
in chain 39.
