Scrubbird-RAST specification
============================

Scrubbird-RAST composites depth-ordered Gaussian splats into 16x16-pixel
tiles for one eye of a headset SoC. The sort engine to the west sends
Gaussian records and per-tile index lists over a 128-bit credit link. The top
level stores them, gives each tile to one of four identical render engines and
returns finished pixels to the south as RGBA8 beats, eight pixels a cycle.
The block is built in ASAP7 and runs at 1.06 GHz at the slow corner (SS,
0.63 V, 100 C). Ports and registers are specified in the interface document,
"Scrubbird-RAST interface".

The compositing rule is that of 3D Gaussian Splatting as restated in
"SLGS: A Structure-Aware Scanline Renderer for Efficient 3D Gaussian
Splatting" (section 2.2, 3D Gaussian Splatting), with the 1/255 alpha floor
(section 5.4), the 0.99 clamp and the transmittance cutoff of 1e-4 of the
original 3DGS renderer. A pixel that the cutoff finishes is masked from later
Gaussians (section 5.3, Done-Aware Optimizations). Subtile bitmaps follow
"GSCore: Efficient Radiance Field Rendering via Architectural Support for 3D
Gaussian Splatting" (Subtile Skipping). For a pixel with Gaussians i = 1, 2,
... in depth order:

.. math::

   \alpha_i = \min(0.99,\ o_i e^{-q_i/2}),\quad
   q_i = a\,\Delta x^2 + 2b\,\Delta x\Delta y + c\,\Delta y^2

.. math::

   C \leftarrow C + T\alpha_i c_i,\quad T \leftarrow T(1-\alpha_i)

A Gaussian with alpha below 1/255 is skipped. If T(1 - alpha) would fall
below 1e-4, the pixel is marked done and neither C nor T changes.

Levels, clocks and modes
------------------------

===============  ==================  ==================================================
item             name                description
===============  ==================  ==================================================
top level        ``scrubbird_rast``  the block, with the shared units and four engines
partition        ``rast_engine``     hardened once for each revision, placed four times
core clock       ``clk``             0.943 ns (1.06 GHz), entering at the southwest corner
fabric clock     ``hclk``            2.5 ns (400 MHz), asynchronous to ``clk``, entering
                                     on the north edge
functional mode  ``func``            ``scan_en`` is 0
shift mode       ``shift``           ``scan_en`` is 1 and both clocks run at 10 ns
revisions        A, B                the same RTL and synthesized netlists, B with a
                                     lower north edge
===============  ==================  ==================================================

Resets
~~~~~~

Every flip-flop is reset synchronously, because the scan flip-flops of ASAP7
have no asynchronous reset. Control registers take the reset and payload
registers behind a valid bit do not. Both clocks must run while their reset
is asserted.

The core reset ``rst_n`` enters a two-stage synchronizer (``u_reset_sync``).
Its output is distributed by a tree of plain flip-flops, one stage per region
(hub, horizontal channel, south strip) and one per unit below it, so that no
stage has to cross the die in one cycle. Every unit of the top level is
therefore reset two cycles after the synchronizer, and the engines, which
register their ``rst_n`` pin once more, three cycles after it. ``gl_credit``
and ``px_valid`` are registers that take their reset from the synchronizer
output and from the stages in front of their unit, so both are 0 from the
cycle after the synchronizer asserts. The busy flag behind STATUS.BUSY is
collected by a registered OR tree of the same shape.

The fabric reset ``hresetn`` is synchronous to ``hclk``, as AHB-Lite
releases it, and is used directly in the ``hclk`` domain. A transfer in the
first cycle after its release is therefore served.

Each domain sees the other's reset as a synchronized level. The core raises a
notice while it is in reset and holds it for at least four ``clk`` cycles
after release, and until the fabric side has returned it through a second
synchronizer, so that a short core reset is never missed. The fabric side
raises its notice at ``hresetn`` and holds it until the core has returned it.
Each notice is stretched by one cycle where it is used, because a notice and a
handshake line that change together may resolve one cycle apart. What a reset
of one domain alone does at the ports and registers is given in the interface
document, section "Resets of one domain".

The assertions in the engine's lanes and drain are checked only after the
first reset has reached them, since before it every flip-flop, the engine's
own reset register included, holds its power-up value. The flag that records
the first reset exists in simulation only and synthesis removes it.

Clock gates are ``ICGx1_ASAP7_75t_L`` cells behind the ``clock_gate`` wrapper.
Every test enable is tied to ``scan_en``, which opens every gate in ``shift``.
Synchronizers are two reset-free flip-flops behind the ``sync_bit`` wrapper,
and only ``u_reset_sync`` and ``rast_ahb`` contain them.

Data flow
---------

A batch arrives on the link as records, list headers and list bodies, closed
by a batch end beat. ``rast_intake`` registers each beat and queues it in a
16-entry FIFO. It writes the records of batch k (counted from the core reset)
into half (k mod 2) of the parameter buffer and its list words into
index-list memory (k mod 2). Once the batch end is stored, the dispatcher
walks the batch's lists in order. For each list part it sends a part start,
the part's records in entry order and a part end to one engine, one beat a
cycle, through two broadcast stages along the horizontal channel. The engine
forms each Gaussian's pixel mask, keeps up to four Gaussians in its window,
blends them in its lanes and, after the tile's last part, drains the 256
pixels as 32 beats. The pixel writer merges the four drain streams onto
``px_*`` a tile at a time. The AHB slave holds the control registers and a
copy of the core's error bits and counts.

Top-level units
~~~~~~~~~~~~~~~

======================  ==========================  ==============================================
unit                    instances                   job
======================  ==========================  ==============================================
``rast_intake``         ``u_intake``                input registers, 16-entry FIFO of 130-bit rows,
                                                    beat decode, writes to both memories, batch
                                                    admission, link credits, error pulses
``rast_parambuf``       ``u_parambuf``              four ``sram_sp_256x128``, halves by batch
                                                    parity, banks by bit 0 of the record position,
                                                    read data in the third cycle after the read
``rast_tilelist``       ``u_tilelist``              two ``sram_sp_256x32``, one per batch parity,
                                                    read data in the third cycle after the read
``rast_dispatch``       ``u_dispatch``              list walk, engine choice, open tiles, engine
                                                    credits, record reads, beat issue, BATCHES
``rast_bcast``          ``u_bcast``                 two register stages of the broadcast and two of
                                                    the credit and status return
``rast_pixwr``          ``u_pixwr``                 skids, merges, output stage, TILES
``rast_drain_skid``     ``u_pixwr.g_skid[0..3]``    three 276-bit slots per engine, a head register
                                                    and two behind it, written from the engine
                                                    pins, and ``drn_ready``
``rast_drain_merge``    ``u_pixwr.g_merge[0..1]``   tile grant between two inputs, queue of 18
                                                    beats: a head register and 17 slots
``rast_event_count``    BATCHES, TILES              32-bit event count whose upper half steps on a
                                                    registered carry
``rast_ahb``            ``u_ahb``                   AHB-Lite slave, registers, interrupt, crossings
``sram_sp_256x128``     four                        wrapper of ``fakeram_256x128``
``sram_sp_256x32``      two                         wrapper of ``fakeram7_256x32``
``sram_tp_acc``         one per lane                wrapper of ``fakeregfile_128x64`` (DEPTH 128)
                                                    or ``fakeregfile_64x64`` (DEPTH 64), write mask
                                                    tied to all ones
``clock_gate``          many                        wrapper of ``ICGx1_ASAP7_75t_L``
``sync_bit``            ten                         two reset-free flip-flops
======================  ==========================  ==============================================

Batches and parity
~~~~~~~~~~~~~~~~~~

The intake stores batch k's records in arrival order as positions 0 to 511 of
half (k mod 2), and its list beats as 32-bit words of list memory (k mod 2).
A list header takes one word and its entries take one word per two entries.
When the batch end is stored, the intake closes the batch and passes its
record count, its word count and whether it dropped a list header to the
dispatcher.

The first beat of a batch is held at the head of the FIFO while ENABLE, as
seen by the core, is 0, or while the batch of the same parity is still closed.
The dispatcher releases a parity when it has issued the last beat of that
batch. Batch k+2 is therefore admitted only after every record of batch k has
been read, and a half is never written while it is read.

A 513th record is dropped. A list beat that needs a 257th word, or a body beat
that no header announced, is dropped. When a part is cut short, by an
overflow or by another kind of beat before its body is complete, the intake
rewrites its header with the number of entries stored, which keeps the list
walkable. The dispatcher checks each entry as its word arrives, and an entry
with bits ``[15:9]`` set or at or beyond the record count is skipped. Each
drop and each skipped entry raises an error pulse into the ERROR register, and
a dropped beat still returns its credit.

Dispatch and engine choice
~~~~~~~~~~~~~~~~~~~~~~~~~~

The dispatcher prefetches up to four list words and walks one part at a time.
For each header it compares the tile with the open tiles, picks the engine,
sends a part start (``[6:0]`` tile column, ``[14:8]`` tile row, ``[16]``
later part), then one record per entry, and a part end (``[0]`` last part).
A record read passes a three-cycle pipeline matched to the parameter buffer,
and the beat leaves with a one-hot valid for its engine.

A part of a tile that an engine holds goes to that engine. Any other part
goes to the next free engine in round-robin order after the last one chosen.
An engine is free while it has fewer than two tiles outstanding, counted from
the part start of a new tile to its ``stat_tile_done``. When no engine is free
the walk waits. It also waits while the part's engine has no credit, and one
engine's stall then holds the whole walk.

Open tiles are kept in two slots per engine, each with the tile's coordinates
and a full flag. A slot is taken by a part with the continued flag and freed
by the tile's last part. The engine raises ``stat_full`` when every pixel of
the tile it is taking records for is done. The dispatcher trusts it once the
part start has left the engine's queue and the engine has shown the part as
not full. From then on the part's remaining entries are skipped and cost no
credit. A later part of a tile whose slot is marked full sends its part start
and part end but none of its records.

An engine with both slots taken has two tiles outstanding and can be freed
only by a later part. When all eight slots are taken, a part of a new tile
could therefore wait indefinitely, since the later parts come behind it in
list order. The dispatcher drops such a part instead. It walks its entries,
checking them as usual, sends nothing, takes no credit and raises TILE_LIMIT.
A later part of a dropped tile finds no slot and is sent as a new tile.

After walking a batch in which the intake dropped a list header, the
dispatcher closes every open tile, because the lost header may have been a
last part. For each taken slot, lowest first, it sends the slot's engine a
part start (later part) and a part end with the last flag, with no records,
and frees the slot. The engine drains the tile with what it holds, and a later
part of the tile is sent as a new tile.

Credits
~~~~~~~

The link has 16 credits, one per FIFO entry. After the core reset is released
the intake grants them with 16 pulses of ``gl_credit``, one a cycle, and then
returns one for every beat that leaves the FIFO, whatever became of it. A beat
that finds the FIFO full was sent without a credit, is dropped and returns
none.

Each engine has 8 credits, one per entry of its record queue, counted in the
dispatcher from 8 after reset. The engine returns a credit on ``rec_credit``
for every beat that leaves its queue, records that it drops or culls
included. A credit returns about twelve cycles after its beat is issued: four
in the dispatcher, two broadcast stages, the engine's pin register and queue,
its credit register and two stages back. Eight credits therefore carry one
beat every 1.5 cycles, more than the engine's one Gaussian every four cycles.

List parts
~~~~~~~~~~

A tile whose list does not fit one batch is sent in parts, each in a later
batch, with the continued flag set on every part but the last. Later parts go
to the engine that holds the tile, which keeps the tile's accumulator half,
touched bits and done bits, and drains the tile only after its last part. The
link allows eight open tiles at a time, one for each slot of the dispatcher,
and a batch's list words must fit its list memory (interface document,
section "Tiles and list parts").

The coverage unit claims an accumulator half at the part start of a new tile.
It needs a free half, one not claimed since it was last drained, and both are
free after reset. A part start of a later part finds its half by the tile
coordinates and claims nothing. While both halves are claimed, a new tile's
part start waits at the head of the record queue.

Engine
------

An engine renders one tile at a time into one half of its accumulators while
the previous tile drains from the other half. Every engine port is registered
inside the engine at the pin, and the index field of a record
(``rec_data[127:112]``) is not stored. ``LANES`` is a parameter of
``rast_engine``, set to 4 after the trial synthesis (section "Sizes and
budgets"). The units are written for 4 and 8.

==================  ==================  ================================================
unit                instances           job
==================  ==================  ================================================
``eng_inq``         ``inq``             eight-entry record queue, one credit per beat
                                        that leaves it
``eng_coverage``    ``coverage``        setup of each Gaussian, its 256-bit pixel mask,
                                        half claims, ``stat_full``, one Gaussian every
                                        four cycles
``eng_cov_fp16``    three               FP16 conic value to its Q4.20 magnitude
``eng_cov_row``     ``rows[0..3]``      span of one pixel row a cycle, unit r taking the
                                        rows with y mod 4 = r
``eng_qmax_table``  one                 QMAX per opacity code (generated)
``eng_window``      ``window``          four slots of payload and per-lane pixel masks
``eng_xbar``        ``xbar``            one pointer per lane into the window, payload
                                        multiplexers
``eng_lane``        ``lanes[0..3]``     14-stage blend pipeline with its ``sram_tp_acc``
``eng_exp2_table``  one per lane        EXP2 (generated)
``eng_drain``       ``drain``           tile-end tracking, drain reads, RGBA8 packing,
                                        ``drn_*``
==================  ==================  ================================================

Pixels and lanes
~~~~~~~~~~~~~~~~

Pixel (x, y) of a tile belongs to lane (x + (LANES/2)(y mod 2)) mod LANES.
Within the lane its index is j = y(16/LANES) + floor(x/LANES), and its
accumulator word address is {half, j}, that is {half, y, x/LANES}. At
LANES = 4 each lane holds 64 pixels of a tile and its accumulator, a
``fakeregfile_128x64``, holds both halves. Every 4x4 subtile has four pixels
in each lane, and each drain beat (a half row) holds two pixels of each lane.
An accumulator word holds T and the three color sums as given in Numerics.

Coverage
~~~~~~~~

The coverage unit takes a Gaussian every four cycles through six stages of
four cycles each. Stages 0 and 1 divide B by A for K, take the root SA and form
D. Stages 2 and 3 take the root SD and a reciprocal of SA, and look up QMAX.
In stages 4 and 5 the four row units take one row each a cycle. For a row
they form w from SD and dy, the largest v^2 that still blends,
n = (QMAX + 1) 2^14 - 1 - w^2, its square root, the largest magnitude of u,
and from the row's center (16 dx0 + K dy / 2^10) the pixel range of the
row. This is
the per-row span of SLGS (section 5.1, step 3), evaluated in the arithmetic of
Numerics. Roundings only widen a row, by at most 1.4% of its half width plus
1/256 px. The mask therefore never leaves out a pixel that the lane would
blend.

The 256-bit mask (bit y*16 + x) is ANDed with the inverse of the done mask
of the tile's half as the item leaves. A Gaussian whose 16-bit subtile mask is
then empty is dropped. Records with A <= 0, C <= 0 or opacity code 0 or 1 are
culled when they leave the queue, and D <= 0 is culled in stage 1. Part ends
always pass.

Window and crossbar
~~~~~~~~~~~~~~~~~~~

The window accepts an item while fewer than four of its slots are in use. It
stores the payload and the mask in lane order, with one eligible bit per
lane. A Gaussian is eligible for each lane that has a pixel in its mask, and
a last-part end is eligible for every lane. Other part ends reach no lane.

Each lane's pointer in the crossbar steps through the window in order. It
skips up to four ineligible entries a cycle and moves past an eligible one
when the lane has issued its last pixel. No lane therefore takes a Gaussian
ahead of an earlier one. The head slot is freed when every lane's pointer has
passed it and no lane stage still reads it. The pick and lane stages 1, 3, 7
and 12 read the payload through the crossbar's multiplexers, each by its own
slot number.

Accumulator loop
~~~~~~~~~~~~~~~~

======  ================================================================
stage   work
======  ================================================================
0       pick the lowest pixel of the mask that is not issued, not done and
        not in stages 1 to 5
1       pixel offsets dx, dy
2, 3    sheared offset u and w, each in two partial products
4, 5    v, in two partial products
6       q
7       z, EXP2 lookup and shift
8       opacity times falloff
9       alpha, floor and clamp, touched and done lookup
10      accumulator read, shared with the drain
11      T times alpha
12      weight, T' and cutoff
13      color sums
14      accumulator write
======  ================================================================

A pixel picked in cycle t is read in cycle t + 10 and written at the edge that
ends cycle t + 14. Because the pick skips pixels in stages 1 to 5, a pixel is
picked at most once every six cycles, and its next read, at t + 16 or later,
sees the write. This is the six-cycle loop that the architecture fixes: read,
product, transmittance and cutoff, color and write, with the next read of the
pixel six cycles after the previous one. The drain may hold stages 0 to 10 for
a cycle to take the read port. Stages 11 to 14 never hold, and a hold only
widens the gap between two reads of one pixel.

The lane takes its pixels of the current Gaussian lowest first, skipping
those in the loop, and moves to the next Gaussian as the last remaining pixel
issues. A Gaussian with p pixels in the lane takes p cycles, or 64 when fully
covered at LANES = 4. When every remaining pixel is in the loop, the lane
idles.

First touch and done masking
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane keeps a touched bit and a done bit for each pixel of each half. A
blend whose pixel is not yet touched starts from T = 65535 and zero color
sums without a read, sets the touched bit in stage 9 and leaves the read port
free in stage 10. In a fully covered tile with N Gaussians a lane makes 64N
blends, 64 of them first touches.

A blend whose new transmittance is at most 6 sets the done bit in stage 13 and
writes nothing. Done bits act at three points: the coverage unit masks each
Gaussian with them, the pick skips done pixels, and stage 9 drops a blend
whose pixel became done after its mask was formed. When every pixel of the
open tile is done, the coverage unit raises ``stat_full`` and drops the
tile's remaining records, still returning their credits.

Drain
~~~~~

A last-part end follows the lane's blends of the tile down the pipeline. When
it has left stage 14 in every lane, every write of the tile is in the
accumulators, the engine pulses ``stat_tile_done`` and the drain may start on
that half. The drain holds at most two tiles, because the engine claims a half
only after it has been drained.

The drain reads each of a lane's 64 words through the lane's read port. A
read is granted in any cycle in which stage 10 holds no blend read, which
covers first touches, blends below the alpha floor and idle cycles. While the
drain is active and its registered ``drn_ready`` is 1, it also takes the port
from a blend read and the lane's stages 0 to 10 hold for that cycle. Each lane
converts its words to RGBA8 into a four-pixel queue, and a beat leaves when
every lane holds its two pixels of the next half row and ``drn_ready`` is 1.
The 32 beats of a tile leave in ``px_addr`` order, the last with ``drn_last``.
After the last beat the drain clears the half's touched and done bits and
frees the half. An assertion in each lane checks that no drain read meets a
blend of the same word in flight.

``drn_valid`` transfers a beat in every cycle in which it is 1, and
``drn_ready`` is a level registered on both sides. A beat may leave the
engine's pin in cycle c only if ``drn_ready`` was 1 at the engine's input
register in cycle c - 1, which is the pixel writer's register in cycle c - 2.

Pixel writer
~~~~~~~~~~~~

Each engine's beats enter a three-slot skid straight from the engine pins.
The skid keeps ``drn_ready`` at 1 only while its fill and the beats that may
still arrive fit its three slots, which is enough for the half beat a cycle
that an engine drains. Its oldest beat stands in a head register, which
drives the merge. The first merge level pairs the engines of a
column, 0 with 2 in the west and 1 with 3 in the east, and the final level
pairs the two columns. At each level an input is granted for a whole tile and
keeps the grant until its last beat has moved, and the grant alternates when
both inputs wait. A tile therefore leaves as 32 consecutive beats. Each first
merge queues 18 beats in a head register and 17 slots, and its head register
drives the final level directly, so that each bit leaves a merge on one wire.

An engine drains at most half a beat a cycle, two words of each lane's read
port per beat, while the port moves a beat a cycle. A tile leaves at the
port's rate only when half of it is drained ahead, so each column's queue
takes the column's next tile while the other column's tile is on the port.
The queue holds two beats more than half a tile, which covers the cycles
that an engine held by a full queue takes to restart its drain. With rendered
tiles waiting in both columns and ``px_ready`` at 1, the port carries a beat
in every cycle. When only one column holds rendered tiles, its next tile
enters the queue only behind the last beat of the tile on the port, and can
leave with empty cycles among its beats. An engine whose skid and queue are
full loses ``drn_ready`` and stops both its beats and its read-port takes.
Engines started together settle about 32 cycles apart, after which their
drains, and the free read slots that feed them, no longer overlap.

The output stage loads ``px_valid``, ``px_addr`` and ``px_data`` when
``px_ready`` is 1 or ``px_valid`` is 0, which makes ``px_ready`` drive this
load enable within the cycle. The 276 data registers load through a clock
gate with that enable, so ``px_ready`` reaches one gate, ``px_valid`` and
the merges' pop logic rather than 276 load multiplexers. TILES counts the
tiles whose last beat has been taken.

Crossings of the AHB slave
~~~~~~~~~~~~~~~~~~~~~~~~~~

=============  ====================  ===================================================
signal         direction             method
=============  ====================  ===================================================
ENABLE         ``hclk`` to ``clk``   level through ``u_enable_sync``
core notice    ``clk`` to ``hclk``   level through ``u_core_notice_sync``, returned
                                     through ``u_core_notice_return``
fabric notice  ``hclk`` to ``clk``   level through ``u_fabric_notice_sync``, returned
                                     through ``u_fabric_notice_return``
mirror         ``clk`` to ``hclk``   73-bit snapshot (two event bits, ENABLED, BUSY,
                                     ERROR, BATCHES, TILES) held stable while a request
                                     crosses through ``u_mirror_req_sync``, acknowledged
                                     through ``u_mirror_ack_sync``
error clear    ``hclk`` to ``clk``   five bits held stable while a request crosses
                                     through ``u_clear_req_sync``, acknowledged through
                                     ``u_clear_ack_sync``
=============  ====================  ===================================================

The core starts a new snapshot as soon as the handshake of the previous one
has completed, and the fabric copy is refreshed continuously. Batch-done and
error events collect in the core and travel with the next snapshot, raising
their IRQ_STATUS bits when the fabric side captures it. No request starts
while the other side's notice is up. A snapshot that meets a fabric reset is
withdrawn and its events stay pending. The fabric copy is cleared while the
core is in reset and outlives a fabric reset. Every path between the clocks is
bounded to one period of the capturing clock and has no hold check.

Reads of ERROR hide the bits that a write cleared, from the write's data
phase until the second capture after the fabric side has seen the clear's
acknowledge. The first capture may carry a snapshot that the core took before
it applied the clear, but the core starts the next snapshot only after that
capture has been acknowledged. A fabric reset and the core notice end the
hiding.

Numerics
--------

The datapath is integer arithmetic. Every step below is exact as written:
``>>`` is a shift toward minus infinity, ``sat(x, lo, hi)`` clamps, and
products are formed at full width. The reference model follows these steps
one for one and matches the RTL bit for bit.

Record fields
~~~~~~~~~~~~~

Centers are unsigned 12.4 codes with a bias of 1,024 px, so code ``cx``
stands for ``cx/16 - 1024`` px and covers -1,024 to 3,071.9375 px. The pixel
at absolute position (X, Y), 0 to 2,047, has its center at code
``(X + 1024) * 16``, so pixel centers lie on whole pixel coordinates as in the
3DGS renderer. Opacity is ``op/255``. Colors are 8-bit.

Conic to fixed point
~~~~~~~~~~~~~~~~~~~~

Each FP16 conic value h (sign s, exponent e, fraction f) becomes a signed
Q4.20 integer (value times 2^20):

* e = 0: magnitude ``f >> 4``;
* 1 <= e <= 30: with ``m = 1024 + f``, magnitude ``m << (e - 5)`` for e >= 5,
  else ``m >> (5 - e)``;
* e = 31 (infinity, NaN): magnitude ``2^24 - 1``;
* magnitude clamped to ``2^24 - 1`` (values of 16 and above saturate);
* the sign applied last, so rounding is toward zero.

This gives A, B and C. The 3DGS renderer dilates every projected covariance
by 0.3 px^2, so conic entries stay below 3.4 and the clamp is not reached in
practice.

Setup of a Gaussian
~~~~~~~~~~~~~~~~~~~

The quadratic form is rewritten as a completed square, so that no two large
terms cancel:

.. math::

   q = a\,(\Delta x + k\,\Delta y)^2 + d\,\Delta y^2,\quad k = b/a,\quad d = c - b^2/a

.. list-table::
   :header-rows: 1

   * - value
     - definition
     - format
   * - K
     - ``sat(trunc((B << 14) / A), -(2^20 - 1), 2^20 - 1)``, truncating toward
       zero
     - signed, Q6.14, 21 bits
   * - D
     - ``C - ((B * K) >> 14)``
     - signed, Q4.20
   * - SA
     - ``isqrt(A << 12)``
     - unsigned, Q2.16, 18 bits
   * - SD
     - ``isqrt(D << 12)``
     - unsigned, Q2.16, 18 bits

``isqrt`` is the floor of the square root. A Gaussian with A <= 0, C <= 0 or
D <= 0 is not positive definite and is culled: it blends no pixel, and its
credit is returned as for any other record. D can fall to nearly -2^30, so
its sign is taken at 31 bits before it is narrowed to Q4.20.

Falloff and alpha
~~~~~~~~~~~~~~~~~

For a pixel center code (px, py) and a Gaussian center (cx, cy):

.. list-table::
   :header-rows: 1

   * - step
     - definition
   * - offsets
     - ``dx = sat(px - cx, -32767, 32767)``, ``dy = sat(py - cy, -32767, 32767)``
       (Q.4 px)
   * - sheared offset
     - ``u = sat((dx << 4) + ((K * dy) >> 10), -(2^19 - 1), 2^19 - 1)`` (Q.8 px)
   * - scaled terms
     - ``v = min(16383, (SA * |u|) >> 12)``, ``w = min(16383, (SD * |dy|) >> 8)``
       (Q2.12)
   * - quadratic
     - ``q = (v*v + w*w) >> 14`` (Q.10, 0 to 32,764)
   * - base-2 exponent
     - ``z = (q * 2955) >> 10`` (Q.12; 2955/4096 is log2(e)/2), ``n = z >> 12``,
       ``f = (z >> 4) & 255``
   * - exponential
     - ``g = EXP2[f] >> n`` for n < 16, else 0 (Q0.16)
   * - alpha
     - ``alpha = min(64880, (op * 257 * g) >> 16)`` (Q0.16)

``EXP2[f] = min(65535, floor(65536 * 2^(-f/256) + 0.5))`` is a 256-entry table
of 16-bit values. 257/65536 stands for 1/255, and 64,880 is 0.99 in Q0.16. A
pixel with ``alpha < 257`` (the 1/255 floor) is not blended. Alpha never
rises with q, so for every opacity code from 2 up there is a largest q,
QMAX[op], at which a pixel is still blended. Codes 0 and 1 never reach the
floor, and their QMAX is 0. The coverage unit uses that table.

Blend and cutoff
~~~~~~~~~~~~~~~~

An accumulator word holds T in ``[15:0]`` and the color sums R, G and B in
``[31:16]``, ``[47:32]`` and ``[63:48]``. T is Q0.16 with 65,535 standing for
1. Color sums are in units of 1/256 of a color level.

.. list-table::
   :header-rows: 1

   * - step
     - definition
   * - start
     - a pixel not yet touched in the tile reads as T = 65535, R = G = B = 0
   * - transmittance
     - ``T1 = (T * (65536 - alpha)) >> 16``
   * - cutoff
     - if ``T1 <= 6`` (below 1e-4), the pixel is marked done and the word is
       not written
   * - weight
     - ``wt = (T * alpha) >> 16``
   * - color
     - ``R = min(65535, R + ((wt * red) >> 8))``, likewise G and B
   * - write
     - T = T1 and the colors, and the pixel is marked touched

A done pixel takes no further Gaussian in that tile.

Pixel output
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - channel
     - definition
   * - red, green, blue
     - ``min(255, (R + 128) >> 8)``
   * - alpha
     - ``((65535 - T) * 255 + 32768) >> 16``

An untouched pixel leaves as 0, 0, 0, 0.

Error against the floating-point rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reference model evaluates both this arithmetic and the floating-point
rule in double precision on the test cases and reports the largest
difference per channel, in 8-bit levels. The figure is kept in the model's
report with the case set that produced it.

Throughput
----------

A lane blends one pixel a cycle. A fully covered tile with N Gaussians per
pixel gives each lane 256N/LANES blends and takes 256N/LANES cycles, 64N at
LANES = 4. Its drain needs 64 reads in each lane, as many as the lane's first
touches, and the free read slots match the drain in number. They do not match
it in time, which the tile grant and the drain's read-port takes settle.

The pixel port moves one 32-beat tile in 32 cycles for the whole block, since
each column's merge queue holds half of its next tile and two beats more
while the other column's tile leaves (section Pixel writer). Four engines
finish four tiles every 64N cycles and need 128 beats. The lanes therefore
set the rate for N >= 2 and the port sets it below (N >= 4 at 8 lanes). Because the coverage unit forms one Gaussian every four cycles, the
lanes also set the rate only while Gaussians cover on average at least four
pixels of each lane.

The testbench's sustained workload sends two batches of 32 tiles (tile columns
4 to 11, rows 4 to 7 and 8 to 11). Every tile has eight Gaussians near its
middle that cover all 256 pixels, with opacity codes from 24 to 48, so that no
pixel reaches the cutoff, and the four engines start together on the first
batch. The testbench measures from the ports. Its span runs from the cycle in
which the first batch end is sent to the cycle in which the last tile's first
beat is offered, so it covers every blend with no allowance for the pipelines.
It prints ``FIGURE tile_time_ratio R`` with

.. math::

   R = \frac{\mathrm{span}}{(\mathrm{tiles}/4)\cdot 256N/\mathrm{LANES}}

where N is the mean list length and LANES is the design's. At four lanes and
eight Gaussians a pixel a tile takes 512 cycles, and the ideal span of 16
tiles an engine is 8,192 cycles. The limit is R <= 1.10.

The same tiles with two Gaussians a pixel take 128 cycles each, so the four
engines finish a tile every 32 cycles and need the port's full rate. From the
first beat of the ninth tile to the last beat of the 56th, the port must
carry the 48 tiles in at most 35.2 cycles a tile on average (32 cycles and
10%).

Sizes and budgets
-----------------

Planned sizes
~~~~~~~~~~~~~

==============  =============================  ===============================
level           estimate                       planned after trial synthesis
==============  =============================  ===============================
engine          27,000 cells, 8 x 64x64        about 67,400 cells, 4 x 128x64
top level, own  14,000 cells, 4 x 256x128,     about 19,400 cells, 4 x 256x128,
                2 x 256x32                     2 x 256x32
whole block     about 122,000 cells,           about 289,000 cells,
                38 macros                      22 macros
==============  =============================  ===============================

The estimates are those of the first plan. The planned sizes are those of
the synthesis of the frozen RTL, which the sign-off runs of both levels record
as 67,415 cells in the engine and 19,378 in the top level's own logic. The
whole block holds four engines and the top level's own cells, and its 22
macros are the four accumulators of each engine and the six hub memories. The
trial synthesis below set the lane count and with it these sizes.

The cell settings of the sign-off limits, 54,000 for the engine and 28,000
for the top level, are twice the estimates and are not planned sizes. They
bound the size check, which allows 1.5 times each, 81,000 and 42,000
synthesized cells. The planned sizes lie within both. The merge queues of 18
beats (section Pixel writer), which came after the freeze, take the top
level's own logic to 33,741 synthesized cells with 17,783 flip-flops, also
within the check.

Trial synthesis
~~~~~~~~~~~~~~~

The first synthesis ran each level alone with LVT cells only, before any
placement. Its slack is the synthesis tool's estimate of wires, clock tree and
port buffers, and the SRAM views are typical only, so every figure below is an
estimate.

==============  =====  =======  ==========  ==============  =========================  ======
level           LANES  cells    flip-flops  area (um2,      macros                     worst
                                            with macros)                               slack
==============  =====  =======  ==========  ==============  =========================  ======
engine          8      99,418   15,582      15,584          8 fakeregfile_64x64        -173 ps
engine          4      67,969   11,262      10,494          4 fakeregfile_128x64       -182 ps
top level, own         18,853   9,865       10,026          4 fakeram_256x128,         0 ps
                                                            2 fakeram7_256x32
whole block     4      290,729  54,913      52,002          22
==============  =====  =======  ==========  ==============  =========================  ======

The estimate of 122,000 cells is missed by a factor of 2.4 at LANES = 4, and
by 3.4 at LANES = 8. The run record "Trial synthesis and the lane count" gives
the cells by unit at LANES = 8 and their causes.

================================  ==============  ==============================================
unit                              cells, 8 lanes  cause
================================  ==============  ==============================================
``eng_lane``, each                about 8,400     about eleven multipliers for the exact
                                                  falloff, alpha and blend, and a
                                                  fourteen-stage pipeline
``eng_coverage``                  about 21,300    exact division and square roots for the
                                                  setup, and four row units
``eng_window`` and ``eng_xbar``   about 6,600
``eng_drain``                     3,700
================================  ==============  ==============================================

The multipliers of a lane are those of Numerics: the shear, two scales, two
squares, the exponent constant, opacity, transmittance and three color
weights. The coverage unit's setup divides B by A for K, takes the roots SA
and SD and a reciprocal, and each row unit takes a square root. The top level's
own count exceeds its 14,000 mainly through the pixel writer's skids, four
slots of 276 bits for each engine, which held 4,484 of its 9,865 flip-flops
at the freeze. With the merge queues of 18 beats for each column, the skids
and merges hold 13,458 of its 17,783.

The engine's size check allows 81,000 synthesized cells. LANES = 8 fails it
and LANES = 4 passes, and 4 is also nearer the estimate, so LANES = 4. Each
lane then owns 64 pixels and a ``fakeregfile_128x64``, and the block holds 22
macros instead of 38. The tile time doubles to 64N cycles, which the pixel
port still matches for N >= 2.

Scan chains
~~~~~~~~~~~

A chain holds at most 1,500 flip-flops and never crosses a clock domain. Each
domain therefore needs ceil(flip-flops / 1,500) chains. Every chain has its
own top-level ports.

=======================  ==========  ======  ===========  ==========================
domain                   flip-flops  chains  per chain    chain numbers
=======================  ==========  ======  ===========  ==========================
each engine, ``clk``     10,662      8       about 1,333  8e to 8e + 7 in engine e
top level, ``clk``       17,638      12      about 1,470  32 to 38, 40 to 44
top level, ``hclk``      145         1       145          39
=======================  ==========  ======  ===========  ==========================

The flip-flop counts are the synthesized netlists', and the layouts' chains
hold every one of them. This gives 45 chains, with 45 ``scan_in`` and 45
``scan_out`` ports, and eight scan ports each way on the engine. The top
level's ``clk`` chains take ports 32 to 38 and 40 to 44, and chain 39 is the
``hclk`` one. An engine may gain 1,338 flip-flops and the top level's ``clk``
domain 362 before either needs another chain.

Timing budgets
~~~~~~~~~~~~~~

Setup uncertainty is 30 ps and hold uncertainty 8 ps. Cells and nets are
derated by 5% for on-chip variation, and the SRAM cells by 10% because their
views hold one corner only. Port budgets are external delays taken from the
mean clock arrival at the port registers.

Every engine port is registered inside the engine and at a register of the top
level. The top level's side of such a path crosses a channel, so it takes 60%
of the period (566 ps) and the engine 40% (377 ps). The engine's constraints
set 566 ps of external delay on every functional port. In ``func`` the scan
ports carry nothing, and the chip holds them still. The engine gives them 377
ps of external delay and the top level a nominal 95 ps (10%), since a chain's
first and last flip-flops can lie deep inside an engine, far from the top
level's pin over the engine's north edge.

================================================================  ========  ========
top-level ports                                                   external  inside
================================================================  ========  ========
``gl_valid``, ``gl_kind``, ``gl_data`` in, ``gl_credit`` out      380 ps    533 ps
``px_valid``, ``px_addr``, ``px_data`` out                        470 ps    443 ps
``px_ready`` in, output stage's clock gate and the merges' pops   420 ps    493 ps
AHB-Lite in and out, ``irq``                                      1,100 ps  1,370 ps
every port in ``shift``                                           4,000 ps  5,970 ps
================================================================  ========  ========

The time inside is the period less the external delay and the setup
uncertainty. Inputs are driven by ``BUFx4_ASAP7_75t_L``, and outputs carry 5
fF, 10 fF for AHB-Lite and ``irq``. Every output comes from a register next to
its pin and every input enters one, except ``px_ready`` and the AHB-Lite
address phase, which the interface's same-cycle handshakes need. ``rst_n``
enters only its synchronizer and is bounded to one ``clk`` period.

Insertion delay from ``clk`` to any flip-flop is at most 600 ps, and skew at
most 100 ps across the hierarchy. The engine's own tree delays the clock from
its pin to its flip-flops, so the top level delivers the clock to the engine
pins earlier than to its own flip-flops by that delay. Of the 600 ps, the
engine's tree may take 250 ps and the path from the corner to an engine pin
350 ps. The far engine sets this budget, which is why the trunk is laid out to
make all four engine branches equal.

Floorplan
---------

Outline
~~~~~~~

The engine core is sized at 50% utilization from its cell area after the scan
swap plus its macro area. The swap replaces each DFFHQNx1 (1.08 um wide) by an
SDFHx1 (1.35 um wide), 0.073 um2 a flip-flop. From the trial synthesis at
LANES = 4 the engine holds 9,393 um2 of cells, 821 um2 for the swap (11,262
flip-flops) and four macros of 8.36 x 33.6 um, 1,124 um2, which is 11,338 um2
in all, so its core is 22,675 um2.

The die is a 2:1 rectangle, wide side east-west. Its height is two engines,
the horizontal channel and the south strip, and its width is the hub, two
engines and the vertical channel. With the hub at 90 um, the floorplan solves
this for the engine core's height, rounds it to rows (0.27 um) and sites
(0.054 um), and adds four rows and twenty sites (1.08 um) around each core. It
writes the sizes of both revisions for the top level's floorplan. The figures
below are derived from the trial synthesis, and the floorplan recomputes them
from every netlist it reads. The four-lane engine of 67,419 cells gives a die
of 504.90 x 252.45 um in revision A and 504.90 x 239.49 um in B, engines of
202.23 x 113.13 um and 207.25 x 106.65 um, and a hub 90.45 and 80.41 um wide
(run record "Placement at four lanes", section Sizes). The routed layouts of
the frozen netlists have the same die.

Revision B removes 48 rows (12.96 um, 5.1% of the height) along the whole
north edge, 24 from each engine row. The hub narrows by 10 um and each engine
widens by 5 um, which keeps the engine cores at 51.8%, under the 55% limit.
The horizontal channel moves down by 6.5 um and the vertical one west by 5 um.

=====================  ======================  ==================  =========================
region (um)            revision A              revision B          contents
=====================  ======================  ==================  =========================
die                    509.2 x 254.6           509.2 x 241.7
hub, west              90.1 wide               80.1 wide           intake, hub macros,
                                                                   dispatcher, AHB slave
engine, 2 x 2          204.6 x 114.2           209.6 x 107.7       render engine
engine core            202.4 x 112.1           207.4 x 105.6       50.0% in A, 51.8% in B
horizontal channel     9.99, y 130.4 to 140.4  y 123.9 to 133.9    broadcast, credits, clock
                                                                   branches
vertical channel       9.99, x 294.7 to 304.7  x 289.7 to 299.6    clock trunk
south strip            16.2, under the         16.2                pixel writer
                       engines
=====================  ======================  ==================  =========================

Hub
~~~

From west to east the hub holds the intake band at the west pins, a column of
two ``fakeram_256x128`` (MY, pins east), the logic spine, a second column (R0,
pins west), the dispatcher band, and the two ``fakeram7_256x32`` (R0, pins
west), one just below and one just above the channel mouth. In each column
the upper macro stands 2.16 um (two halos) above the lower one, since the
pins next to a common edge had no way in on M4 when the two abutted. The
columns are 170.2 um tall from the south edge and fit revision B with 69 um
to spare. The
bands take 15%, 55%, 20% and 10% of the width that the macros leave, 48.3 um
in A and 38.3 um in B. The AHB slave is placed near its north pins.

Engines
~~~~~~~

Each engine is designed with every pin on its south edge, on M5, with the
clock pin at the middle. The drain pins are interleaved with the others along
the whole edge. Its four accumulator macros stand flush with the core's outer
edge, the one away from the pins, one above the column of each lane (a quarter
of the core width). Lanes 0 and 1, and lanes 2 and 3, place their macros back
to back on their common column boundary (R0 and MY). Each macro's pins then
face its own lane, and the rows between pairs stay wide enough for the stock
taps. Records enter at the pin edge, so the window and crossbar belong along
it, with each lane's column between them and its macro.

=============  =========  ===========  ==================================
instance       place      orientation  pin edge
=============  =========  ===========  ==================================
``u_engine0``  southwest  MX           north, on the horizontal channel
``u_engine1``  southeast  R180         north
``u_engine2``  northwest  R0           south, on the horizontal channel
``u_engine3``  northeast  MY           south
=============  =========  ===========  ==================================

The skids' outputs cannot share the 10 um channels with the broadcast, so
they run south on M7 over the southern engines. Each southern engine carries
its own skid's bits and its northern neighbour's, 552 wires at the M7 pitch
of 0.064 um, or 47 um once the router's 25% derating is counted, 23% of its
width. Spreading the
drain pins along the pin edge makes these wires pass between the top level's
M7 straps at a regular pitch and leaves no band of the engine's M6 unfed.

Each column's two skids stand in the horizontal channel in twelve slices of
23 bits, each slice in a placement region beside the drain pins of its bits,
and its first merge stands in the strip under the southern engine in twelve
slices of the same bits. A bit therefore enters its skid through a delay
buffer by its pins, leaves the skid's head register through a strong buffer
on M7 over the southern engine, meets a buffer in the strip that drives its
merge's slots, and leaves the merge's head register on one wire along the
strip. Each slice holds its own copy of every clock gate of its registers.
Each column's skid control stands in the middle of its channel slices. The final
stage, the merges' control and the last-beat bit, which that control reads,
stand in a 50 um region at the foot of the vertical channel, with the
``px_*`` pins about it. The channel's slices leave its first 16 um at the hub
free for the broadcast. With one region for each column, the merges sat at the
channel's foot and drew all 552 skid bits of a column along the 16.2 um
strip, which overflowed global routing (route-30).

No cell can stand over an engine, and the top level has only M7 there, which
runs north-south. Each scan pin over an engine therefore gets a buffer in the
horizontal channel straight below it, and the nets over the engines, from
the skids' heads and the scan pins, take no repair buffers.

Pins
~~~~

=====  ==========================================  =====  ==================================
edge   pins                                        layer  place
=====  ==========================================  =====  ==================================
west   ``gl_*`` (132)                              M4     middle half of revision A's
                                                          height, data and control
                                                          interleaved
south  ``px_*`` (277)                              M5     about 40 um centered on revision
                                                          A's vertical channel
south  ``clk``, ``rst_n``                          M5     southwest corner, 2 to 4 um from
                                                          the west edge
north  AHB-Lite, ``irq``, ``hclk``, ``hresetn``,   M5     over revision B's hub, 2 um
       ``scan_en``, chain 39 (99)                         inside each end
north  scan ports of chains 0 to 38 (78)           M7     over the engines between the M7
                                                          straps, each engine's chains
                                                          above its column
north  scan ports of chains 40 to 44 (10)          M5     over the vertical channel of
                                                          both revisions
east   none                                               abuts the ISP
=====  ==========================================  =====  ==================================

West, south and east pins keep their positions in revision B. North pins keep
their order and their positions along the edge, which lies lower.

Layers and taps
~~~~~~~~~~~~~~~

Engines route on M1 to M6, and their abstract blocks M1 to M6 over the whole
engine except pins and supply straps. The top level therefore routes over
engines on M7 only. The top level routes on M1 to M7, and M8 and M9 carry
power only.

The block's rows and power grid stand 0.54 um (two rows, ten sites) inside
the die on every side, and only its pins, the engines and the hub memories
reach the die edges. In revision B the north edge abuts the display
compositor, and no shape may cross an edge that another block abuts. The
set-back must exceed the largest overhang of a row's contents beyond the
row. The kit's cells reach 22 nm above and below their row, the rails 9 nm
(half their width), the M5 straps' ends 23 nm past the rail that they
reach, and a filler's pin label 48 nm past the filler's width. Two rows
keep every row's orientation and every rail's net where a core equal to the
die would put them, and ten sites give the same 0.54 um at the sides. The
straps of the grid keep their positions counted from the die's origin. The
engine keeps margins of four rows and 20 sites inside its own outline.

The floorplan check (``make check-floorplan``) holds each placed level to the
outline, the block's edge set-back, engine utilization, macro halos and
orientations, pin sides, scan chains and routing layers given here.

Rows in the channels, in the strip and beside macros can be shorter than the
reach of the stock tap step. After that step the floorplan adds a tap wherever
a point of a row has no tap within 27 um in its own row or the row above, or
none in its own row or the row below. The 27 um stays 3 um inside the kit's 30
um rule.

Clock, power and test
---------------------

Clock
~~~~~

The clock enters at the southwest corner. Its trunk runs east along the south
strip to the foot of the vertical channel and north up the channel to its
crossing with the horizontal channel. There it splits east and west along the
horizontal channel to the four engine clock pins, which lie at the middle of
each pin edge. The four branches from the crossing are equal, half an engine
plus half a channel wide, 107 um in A, so the far engine costs no more than
the near one. The corner is about 540 um of wire from each engine pin in A.
The hub and the strip take the clock from the trunk beside them. ``hclk``
enters on the north edge and reaches only the AHB slave. Insertion delay and
skew are measured from flat timing across the hierarchy.

Power
~~~~~

======  =====  ===========================  =======================================
layer   level  straps                       use
======  =====  ===========================  =======================================
M1, M2  both   0.018 um, 0.54 um pitch      rails along the rows
M5      both   0.12 um, 2.7 um pitch        mesh, reached by the macros' M4 rails
M6      both   0.288 um, 2.7 um pitch       mesh, the engine's supply pins
M7      top    0.544 um, 10.8 um pitch      straps over everything, engines included
M8      top    2.0 um, 6 um pitch per net   power only
M9      top    2.0 um, 10 um pitch per net  power only, feed points, the block's
                                            supply pins
======  =====  ===========================  =======================================

With 1.6 um straps on M8 every 20 um and on M9 every 40 um, the top level's
drop was 4.1% on VDD and 3.8% on VSS (revision A's first whole sign-off run),
most of it in M8 and M9 between the feed points and the engines, whose
current sign-off draws at each engine's centre. The kit allows straps of at
most 2 um there, so the straps are denser instead.

Supplies enter the M9 straps at feed points on a 40 um grid, which stand for
the SoC's upper mesh: VDD at x = 15 + 40k um and VSS at x = 10 + 40k um, both
at y = 20 + 40j um. Static IR drop is at most 3% per rail. The drops of the
levels add, so the budget is shared as 1% inside each engine, from its M6
pins, and 2% at the top level, from the feed points to the engine pins and the
top level's cells. The lateral drop on the engine's M6 under the drain
corridor counts in the engine's 1%. For the analysis each ``fakeram_256x128``
draws 5 mW, each ``fakeram7_256x32`` 2 mW and each accumulator 2 mW, all
estimates. The 2 mW estimate was given for the 64x64 accumulator, and the
128x64 keeps it because it serves the same one read and one write a cycle. The
hub macros draw 24 mW and each engine's accumulators 8 mW. Cell activity comes
from the sustained workload.

Test
~~~~

Full scan uses SDFH flip-flops. The flow swaps them in after the floorplan and
stitches the chains by location after global placement, by clock domain,
without ending a chain on a synchronizer's first stage. At the top level a
chain takes the registers of one clock gate after another, so that
consecutive registers share a gate's tree: the pixel writer's slots and the
intake's rows hang on gates whose trees differ by tens of picoseconds, and a
chain that hopped between them needed a hold buffer on nearly every shift
path. In ``shift`` both
clocks run at 100 MHz, ``scan_en`` is 1 and every clock gate is open through
its test enable. The RTL ties the scan outputs to 0, and the chains exist from
the stitch on.

Cells are LVT. SLVT cells may replace them on critical paths, up to 35% of the
cells at each level.
