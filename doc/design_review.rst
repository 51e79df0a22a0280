Design review
=============

The architecture plan was reviewed against the requirements before design
work began. Each finding below came with a concrete failing case. The plan
was corrected as the fix column says. The last column names the bench run
(``+test=NAME``), the project's own check or the sign-off item that covers
the finding, with its result in the closure run of the run record "Closure:
one clean sign-off run of every level", which built and signed off every
level of both revisions from a clean checkout. The bench runs there in each
level's sign-off on the RTL and, as gate-level simulation, on the routed
netlists.
Findings R13 to R15 came from a second review of the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - N = 8, 8 lanes, four engines started within 24 cycles: about 72 of
       128 drain beats miss their free read slots, and a tile takes about
       316 cycles (R about 1.23).
     - serious
     - The pixel writer grants a whole tile's drain (32 beats) at a time,
       with a three-beat skid on each engine input and a queue of 18 beats
       in each column's merge. The drain takes a
       blending slot when it holds the grant and has no free slot. R is
       measured at the block's ports, from the first batch end sent to the
       last tile's first beat offered.
     - ``+test=workload``: BENCH PASS in every level's sign-off of the
       record run of 16c8daa, tile time ratio 1.0415 over a span of 8,532
       cycles (FIGURE tile_time_ratio, at most 1.10)
   * - R2
     - A 600-entry tile list needs 301 list words and 600 records, more
       than one batch holds, and splitting it restarts the tile at C = 0,
       T = 1 on another engine.
     - serious
     - List headers carry a continued flag. Later parts go to the engine
       holding the tile, which keeps its half, touched bits and done mask
       and drains after the last part.
     - ``+test=split``: BENCH PASS in the closure run, RTL and routed
       netlists
   * - R3
     - A Gaussian centered at x = -3.0 px with sigma 4 px covers pixels 0
       to 10, but unsigned 12.4 has no code for -3.0.
     - serious
     - Centers carry a bias of 1,024 px (-1,024 to 3,071.9375 px) for
       displays up to 2,048 px a side.
     - ``+test=offscreen``: BENCH PASS in the closure run, RTL and routed
       netlists
   * - R4
     - The last Gaussian of a tile covers only subtile 0. Lane 0 writes
       pixel (0,0) five cycles after its read, but the next tile's
       first-touch slots open at once and the drain reads the stale word.
     - serious
     - The drain starts on a half only after every lane's last blend of
       that tile has been written.
     - ``+test=loop`` and the drain assertion in the RTL: BENCH PASS, no
       assertion fired, in the closure run
   * - R5
     - The sender assumes 16 credits at release while the synchronized
       reset still holds the intake, so beats and credits are lost. A reset
       in mid-traffic empties the FIFO and no credit returns.
     - serious
     - The block grants its 16 credits by pulsing ``gl_credit`` after the
       synchronized release. The sender starts from zero and is reset with
       the core. No beat is accepted during the core reset.
     - ``+test=core_reset``: BENCH PASS in the closure run; ``make
       check-xstate`` (part of ``check-own``) runs it in four states with
       no control output unknown after reset
   * - R6
     - With a synchronizer on ``hresetn`` a write in the first cycle after
       release is lost. Writes into a core in reset are lost, and core
       events during a fabric reset never raise ``irq``.
     - serious
     - ``hresetn`` is used directly in the ``hclk`` domain. Each domain sees
       the other's reset as a synchronized level. Core accesses during a
       core reset get ERROR, and core events are held until the fabric side
       is out of reset.
     - ``+test=fabric_reset`` and ``+test=core_reset``: BENCH PASS in the
       closure run
   * - R7
     - With ``px_ready`` registered the output stage loses or repeats a
       beat. With the AHB address phase registered, reads return stale data
       and IDLE transfers get a wait state.
     - serious
     - ``px_ready`` drives the output stage's load enable directly, and the
       address phase is decoded before it is registered. Both are timed
       within their port budgets.
     - ``+test=ready`` and ``+test=ahb``: BENCH PASS in the closure run;
       the port budgets of ``px_ready`` and the AHB-Lite inputs are met
       in the sign-off's slack item of the top level (both revisions)
   * - R8
     - The scan swap adds about 0.07 um2 per flip-flop and a 1 um core
       offset on a 140 x 81 um die gives 51.8% in A and about 56% in B.
     - serious
     - The engine core, not its die, is sized at 50% from the cell area
       after the scan swap. In B the hub narrows to 80 um and the engines
       widen, for about 51%.
     - ``make check-floorplan`` on the placed layouts of the closure
       run's commit: engine starting utilization 50.0% in A and 51.8% in
       B (at most 55%)
   * - R9
     - T = 0.004 and alpha = 0.99 give T' = 4e-5. The 3DGS rule marks the
       pixel done and leaves C and T unchanged, where the plan blended
       first. The mask was ANDed with the done mask, not its inverse.
     - minor
     - Both corrected. The cutoff test comes before the blend, and the
       coverage mask is ANDed with the inverse of the done mask.
     - ``+test=cutoff``: BENCH PASS in the closure run
   * - R10
     - At least about 6,200 flip-flops in an engine cannot fit four chains
       of at most 1,500.
     - minor
     - The chain count follows the synthesized flip-flop count, first
       planned as six per engine.
     - ``make check-scan`` (part of ``check-own``) on the routed netlists
       of both revisions in the closure run: eight chains of 1,332 to
       1,333 flip-flops in each engine and 40 at the top level, of at
       most 1,396, shift through
   * - R11
     - The M7 drain corridor over the southern engines needs about 47 um
       after routing derating and leaves a band of the engine's M6 unfed.
     - minor
     - Drain pins are spread along the pin edge so the wires interleave with
       the straps. The lateral drop counts in the engine's 1% share.
     - The top level's sign-off in the closure run: static drop 1.93% in
       revision A and 1.66% in B, against the top level's 2%, with no
       gcell edge over capacity at global routing; the share of M7 tracks
       over each southern engine (18.3% in A, under the plan's 23%) was
       measured on route-54 and route-55 and not again
   * - R12
     - About 270 ``px_*`` pins do not fit under a 10 um channel.
     - minor
     - The pins are spread over about 40 um of the south edge.
     - ``make check-floorplan`` holds every ``px_*`` pin to the span
       about the vertical channel (pass in both revisions), and ``make
       compare-revisions`` finds the 279 south pins of B equal to A's in
       the closure run
   * - R13
     - Eight tiles open at once (a continued part sent, the last not yet)
       fill both open-tile slots of every engine, so each engine has two
       tiles outstanding. A ninth, new tile then waits for a free engine
       forever, because the later parts that would free one come after it
       in list order. Five open tiles leave room and do not stall.
     - serious
     - The sort engine starts no new tile while eight are open. A new
       tile's part that meets eight open tiles is walked without sending
       anything and raises ERROR.TILE_LIMIT.
     - ``+test=split``, cases ``five_open`` and ``tile_limit``: the
       dispatcher stalled on ``tile_limit`` before the fix; BENCH PASS in
       the closure run
   * - R14
     - The list memory fills with the last parts of three open tiles
       (128 entries each) and a new tile of 120 entries, so the header of
       the fourth open tile's last part is dropped. Its engine never gets
       the tile's end and holds the tile and its accumulator half for good.
     - serious
     - After walking a batch that lost a header, the dispatcher sends every
       open tile a part start and a last part end without records and
       frees its slot. The link rule keeps a batch's list words within 256,
       which parts of at most 126 entries allow four at a time.
     - ``+test=split``, case ``close_out``: two tiles were wrong and the
       run stalled before the fix; BENCH PASS in the closure run
   * - R15
     - A read of ERROR in the cycle after a write that clears a bit returns
       the fabric copy, which still holds the bit until the clear has
       crossed into the core and a later copy has crossed back, about ten
       ``hclk`` cycles.
     - minor
     - The fabric side hides the written bits from ERROR reads, from the
       write's data phase until the second copy captured after the clear's
       acknowledge, with no wait state.
     - ``+test=ahb``: back-to-back writes and reads of CTRL, IRQ_STATUS,
       IRQ_ENABLE and ERROR, then a read of ERROR in each of the next 40
       cycles; ten reads showed the cleared bit before the fix, none
       after; BENCH PASS in the closure run
