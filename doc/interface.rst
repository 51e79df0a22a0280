Scrubbird-RAST interface
========================

Scrubbird-RAST takes depth-ordered Gaussian records and per-tile index lists
from the sort engine over a credit link, composites them into 16x16-pixel
tiles and returns finished pixels as RGBA8 beats. Registers are reached over
AHB-Lite. This document gives what is seen at the ports and registers, in
enough detail to verify the block from. Numeric formats of the records and
the compositing arithmetic are in the specification, section Numerics.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk``
     - in
     - core clock, 1.06 GHz (0.943 ns); all link, pixel and scan ports except the
       AHB-Lite ones
   * - ``rst_n``
     - in
     - core reset, active low, sampled on ``clk`` by a two-stage synchronizer
   * - ``hclk``
     - in
     - fabric clock, 400 MHz (2.5 ns), asynchronous to ``clk``
   * - ``hresetn``
     - in
     - fabric reset, active low, synchronous to ``hclk`` and used directly

While both clocks run, the ``hclk`` period must lie between 1.5 and 4 ``clk``
periods (2.65 at the rated clocks), so that each domain samples the shortest
reset notice of the other, one ``hclk`` period or five ``clk`` periods long
(section "Resets of one domain"). ``hclk`` may stop while ``hresetn`` is high.
The core goes on, and the copy of the core registers and IRQ_STATUS catch up
when it runs again.

Every flip-flop is reset synchronously, so both clocks must run while their
reset is asserted. ``rst_n`` passes the two-stage synchronizer and two register
stages of the reset tree, so it acts after four ``clk`` edges and is held for
the same time after it rises. ``gl_credit`` and ``px_valid`` are reset from the
synchronizer on and fall after three edges. ``hresetn`` acts at the first
``hclk`` edge at which it is low.

Gaussian link
-------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``gl_valid``
     - 1
     - in
     - a beat is present in this cycle
   * - ``gl_kind``
     - 2
     - in
     - beat kind, table below
   * - ``gl_data``
     - 128
     - in
     - beat payload
   * - ``gl_credit``
     - 1
     - out
     - one credit returned in each cycle in which it is 1

There is no ready signal. Every cycle with ``gl_valid`` at 1 transfers one
beat, and the sender may send only while it holds a credit. The block has 16
credits, one per entry of its intake FIFO.

.. list-table:: Beat kinds
   :header-rows: 1

   * - ``gl_kind``
     - beat
     - payload
   * - 0
     - record
     - one Gaussian record, format below
   * - 1
     - list header
     - ``[6:0]`` tile column, ``[14:8]`` tile row, ``[24:16]`` entry count of
       this part (1 to 510), ``[28]`` continued flag; other bits are ignored
   * - 2
     - list body
     - up to eight 16-bit entries, entry ``i`` in ``[16i+15:16i]``, first entry
       in ``[15:0]``
   * - 3
     - batch end
     - payload ignored

.. list-table:: Record format
   :header-rows: 1

   * - bits
     - field
     - format
   * - ``[15:0]``
     - center x
     - unsigned 12.4, biased by 1,024 px
   * - ``[31:16]``
     - center y
     - unsigned 12.4, biased by 1,024 px
   * - ``[47:32]``
     - conic a
     - FP16
   * - ``[63:48]``
     - conic b
     - FP16
   * - ``[79:64]``
     - conic c
     - FP16
   * - ``[87:80]``
     - opacity
     - unsigned, o = value/255
   * - ``[95:88]``
     - red
     - unsigned 8 bits
   * - ``[103:96]``
     - green
     - unsigned 8 bits
   * - ``[111:104]``
     - blue
     - unsigned 8 bits
   * - ``[127:112]``
     - index
     - sort engine's Gaussian index, carried and not used

Credits
~~~~~~~

After the core reset is released the block grants its 16 credits by pulsing
``gl_credit`` for 16 consecutive cycles. The first pulse comes in the second
cycle after the core reset ends, which is the cycle after the fifth ``clk``
edge at which ``rst_n`` is 1, and a beat may be sent in the cycle after the
first pulse. The sender starts from zero credits and is reset with
the core. After the grant one credit is returned for each beat that leaves the
intake FIFO, whatever became of the beat. A beat that arrives while the FIFO is
full was sent without a credit: it is dropped, the NO_CREDIT error bit is set,
and no credit is returned for it.

Batches
~~~~~~~

A batch is a sequence of records and lists closed by a batch end beat.
Records and list beats may be interleaved in any way within a batch, except
that list body beats follow their header directly. Batch k (counted from 0
after the core reset) stores its records, in arrival order, as record
positions 0 to 511 of parameter buffer half (k mod 2), and its list beats in
index-list memory (k mod 2). A batch end alone closes an empty batch, which
takes its parity, counts in BATCHES and raises BATCH_DONE. A list header
takes one list word and its entries take one word per two entries, so a part
of n entries takes 1 + ceil(n/2) of the 256 words. List entries are record
positions within the batch (bits ``[8:0]``; bits ``[15:9]`` must be zero).

A header is followed by ceil(count/8) body beats. Unused entries of the last
body beat are ignored. A body beat that no header announced is dropped and
flagged as LIST_OVERFLOW. When a body beat overflows the list memory, the part
ends with the entries stored before it, and its remaining body beats are
dropped as stray. When another kind of beat arrives before a part's body is
complete, the part ends with the entries received so far, and no error is
flagged.

The block begins to render a batch when its batch end has arrived, and renders
batches in order. The first beat of batch k+2 is held at the head of the intake
FIFO until every record of batch k has been broadcast, so a half is never
written while it is read. While ``CTRL.ENABLE`` (as seen by the core) is 0,
the first beat of every new batch is held in the same way, and the batch in
progress is finished.

Errors within a batch:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a 513th or later record
     - record dropped, ERROR.RECORD_OVERFLOW set, credit returned
   * - a list beat that needs a 257th or later list word, or a stray body
       beat
     - beat dropped, ERROR.LIST_OVERFLOW set, credit returned; the part
       whose header was dropped is not rendered, and once the batch has been
       broadcast every open tile is drained with the entries received so far
       (a later part of such a tile is then rendered as a new tile)
   * - an entry at or beyond the batch's record count, or with bits
       ``[15:9]`` set
     - entry skipped when the tile is rendered, ERROR.BAD_ENTRY set
   * - a beat without credit
     - beat dropped, ERROR.NO_CREDIT set, no credit returned
   * - a part of a new tile while eight tiles are open
     - part not rendered, ERROR.TILE_LIMIT set, its entries still checked;
       a later part of that tile is rendered as a new tile

Tiles and list parts
~~~~~~~~~~~~~~~~~~~~

Tiles are rendered in list order. Each tile goes to the next free engine in
round-robin order. A tile whose list does not fit one batch is sent as
several parts, each in a later batch, with the continued flag set on every
part but the last. Every part of a tile goes to the engine that holds it,
which keeps the tile's partial results and drains the tile only after its
last part. The sort engine sends no other list for that tile until the last
part has been sent. Within a tile, Gaussians are composited in entry order,
first part first. A tile whose entries blend no pixel is drained as
transparent pixels.

A tile is open from its first part with the continued flag until its last
part has been sent. The sort engine starts no new tile while eight tiles are
open. Each engine holds at most two tiles, so with eight open every engine
waits for a later part, and later parts come behind the new tile in list
order. The list words of a batch, one per header and one per two entries of
each part, must fit its 256 words, or a header is lost and the open tiles are
closed early (table above). Parts of at most 126 entries let four parts fit
one batch.

When every pixel of a tile is done (transmittance below the cutoff), the
remaining entries of the tile are skipped. Their results would not change.

Pixel writer
------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``px_valid``
     - 1
     - out
     - a beat is offered
   * - ``px_addr``
     - 19
     - out
     - beat address: ``[18:12]`` tile row, ``[11:5]`` tile column, ``[4:1]``
       pixel row in the tile, ``[0]`` half row (0: pixels 0 to 7, 1: pixels 8
       to 15)
   * - ``px_data``
     - 256
     - out
     - eight RGBA8 pixels, pixel i of the half row in ``[32i+31:32i]``, with
       red in ``[7:0]``, green ``[15:8]``, blue ``[23:16]``, alpha ``[31:24]``
   * - ``px_ready``
     - 1
     - in
     - the receiver takes the beat

A beat transfers in each cycle in which ``px_valid`` and ``px_ready`` are both
1. While ``px_valid`` is 1 and ``px_ready`` is 0, ``px_addr`` and ``px_data``
hold. ``px_valid`` does not wait for ``px_ready``.

A tile leaves as 32 consecutive beats, in order of pixel row and then half
row, with no beat of another tile among them. Tiles of different engines may
leave in any order, and tiles of one engine leave in the order in which their
last parts are rendered. Every tile of a list is drained exactly once, after
its last part. The exception is a tile closed after a lost list header, which
is drained at once and drained again as a new tile if a later part of it
follows. Pixel alpha is 1 - T scaled to 255, and color is the composited sum,
as the specification's Numerics section gives.

AHB-Lite slave
--------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``hsel``
     - 1
     - in
     - slave select
   * - ``haddr``
     - 12
     - in
     - byte address within the block's 4 KiB window
   * - ``htrans``
     - 2
     - in
     - IDLE, BUSY, NONSEQ, SEQ
   * - ``hwrite``
     - 1
     - in
     - write
   * - ``hsize``
     - 3
     - in
     - transfer size; only 32-bit (2) is supported
   * - ``hburst``
     - 3
     - in
     - ignored
   * - ``hprot``
     - 4
     - in
     - ignored
   * - ``hwdata``
     - 32
     - in
     - write data, in the data phase
   * - ``hready``
     - 1
     - in
     - the previous transfer on the bus is complete
   * - ``hreadyout``
     - 1
     - out
     - this slave's transfer is complete
   * - ``hresp``
     - 1
     - out
     - 0 OKAY, 1 ERROR
   * - ``hrdata``
     - 32
     - out
     - read data, in the data phase
   * - ``irq``
     - 1
     - out
     - interrupt, level, active high, registered in the ``hclk`` domain

A transfer starts when ``hsel``, ``hready`` and ``htrans[1]`` are 1. Every
OKAY transfer completes with zero wait states: read data is valid in the cycle
after the address phase. IDLE and BUSY transfers get a zero-wait OKAY. An
ERROR response takes two cycles, the first with ``hreadyout`` at 0 and both
with ``hresp`` at 1. A transfer gets ERROR when its address is not in the map
below, when ``hsize`` is not 2, or when it reaches a core register (ERROR,
BATCHES, TILES) while the core is in reset. A write that gets ERROR changes
nothing.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x5342_0100
     - block identifier and version
   * - 0x004
     - CTRL
     - RW
     - 0
     - ``[0]`` ENABLE: the core starts new batches
   * - 0x008
     - STATUS
     - RO
     - see text
     - ``[0]`` CORE_RESET: the core is in reset; ``[1]`` BUSY: the core holds
       a link beat, a batch or a tile, an open tile included; ``[2]``
       ENABLED: ENABLE as seen by the core
   * - 0x00C
     - IRQ_STATUS
     - RW1C
     - 0
     - ``[0]`` BATCH_DONE: a batch has been broadcast to the engines;
       ``[1]`` ERROR: an error was flagged in the core, whether or not its
       ERROR bit was already set
   * - 0x010
     - IRQ_ENABLE
     - RW
     - 0
     - ``[1:0]`` enables of the IRQ_STATUS bits
   * - 0x014
     - ERROR
     - RW1C, core
     - 0
     - ``[0]`` RECORD_OVERFLOW, ``[1]`` LIST_OVERFLOW, ``[2]`` BAD_ENTRY,
       ``[3]`` NO_CREDIT, ``[4]`` TILE_LIMIT
   * - 0x018
     - BATCHES
     - RO, core
     - 0
     - batches broadcast since the core reset, modulo 2^32
   * - 0x01C
     - TILES
     - RO, core
     - 0
     - tiles drained since the core reset, modulo 2^32

Unused bits read as 0 and ignore writes. Writes to RO registers are ignored
and get OKAY. A read whose address phase is a write's data phase returns the
value that the write leaves. ``irq`` is 1 while any bit of IRQ_STATUS AND
IRQ_ENABLE is 1, one ``hclk`` cycle after that term changes.

The core registers (ERROR, BATCHES, TILES) live in the ``clk`` domain. The
fabric side keeps a copy of them that is refreshed continuously, and reads
return that copy. While both clocks run and no reset notice is up, the copy is
at most 12 ``hclk`` and 8 ``clk`` periods behind the core, or 16 ``hclk``
cycles at the rated clocks. A write of ones to ERROR is sent to the core and
clears those bits there. A read of ERROR whose address phase is the write's
data phase or later returns the written bits as 0 until a copy taken after the
clear has reached the fabric side, so a cleared bit is never read again from
an older copy. When an error is flagged in the same core cycle as the clear
arrives, or later, the bit is set again and reads show it once that copy has
arrived. In IRQ_STATUS, when a core event and a write of 1 to the same bit
meet in one ``hclk`` cycle, the bit stays set.

Resets of one domain
--------------------

.. list-table::
   :header-rows: 1

   * - reset
     - what it does
   * - ``rst_n`` alone
     - All core state is lost: link beats in the FIFO and in flight, batches,
       tiles in the engines, the beat on ``px_*`` (``px_valid`` falls), the
       ERROR bits and the BATCHES and TILES counts. No link beat is accepted
       while the core is in reset, and ``gl_credit`` stays 0. After release
       the 16 credits are granted again. On the AHB side STATUS.CORE_RESET is
       1, accesses to ERROR, BATCHES and TILES get ERROR, and every other
       register keeps its value and stays accessible.
   * - ``hresetn`` alone
     - Every AHB register except STATUS, ERROR, BATCHES and TILES returns to
       its reset value, and ``irq`` falls. Those four go on showing the core's
       values. The slave answers no transfer while ``hresetn`` is low and
       ``hreadyout`` is 1. In the core, ENABLE falls, so the core finishes the
       batch that it holds and starts no other until ENABLE is written again.
       Tiles already given to engines are finished and drained. Core events
       during the reset (batch done, errors) are held in the core and raise
       their IRQ_STATUS bits in the first cycles after ``hresetn`` rises.

In both cases the other domain sees a synchronized level of the reset, so no
port accepts a transfer while the logic behind it is in reset. Each domain
holds its reset notice until the other has seen it, so even a one-cycle core
reset is seen on the fabric side. STATUS.CORE_RESET rises a few ``hclk``
cycles after the core reset takes effect and falls about seven ``hclk``
cycles after it ends, and the core registers answer ERROR for that whole
time. Until CORE_RESET rises, reads of ERROR, BATCHES and TILES return the
copy from before the reset. An ERROR clear still crossing when ``hresetn``
falls is lost, and so is one still crossing when the core reset takes
effect, since the bits that it names are lost with the reset. An error
flagged after the core reset ends reads 1 until ERROR is written again. A
core event that crosses within a few cycles before
``hresetn`` falls can raise its IRQ_STATUS bit again after the reset.

Scan
----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``scan_en``
     - 1
     - in
     - shift enable; 0 in functional mode
   * - ``scan_in``
     - 45
     - in
     - chain inputs
   * - ``scan_out``
     - 45
     - out
     - chain outputs

The chain count follows the synthesized flip-flop count, so that no chain
holds more than 1,500 flip-flops. Chains 0 to 31 run through the engines,
eight each (engine e holds chains 8e to 8e+7). Chains 32 to 38 and 40 to 44
hold the top's ``clk`` flip-flops and chain 39 its ``hclk`` flip-flops. Shift runs at
100 MHz on both clocks. The RTL ties the top's own ``scan_out`` bits to 0,
and the chains exist from the scan stitch of the layout on.
