Scrubbird-RAST integration notes
================================

Scrubbird-RAST is a hard block of the headset SoC that rasterizes the Gaussian
splats of one eye. The SoC places two. It takes records from the sort engine
on its west edge, returns pixels on its south edge and is controlled over
AHB-Lite on its north edge. The east edge abuts the ISP. The block contains
four instances of one hardened partition, the render engine ``rast_engine``.
It is delivered in two revisions of one frozen netlist, revision A and
revision B, the latter with a lower north edge. Ports and registers are
specified in "Scrubbird-RAST interface", and the design, its floorplan and its
budgets in "Scrubbird-RAST specification".

Hand-off views
--------------

``make`` builds the views into ``build/``, the engine's under
``build/rast_engine`` and the block's under ``build/scrubbird_rast``. Layout
views go into a folder per revision (``a`` or ``b``), chosen with
``make REV=b``. Synthesis does not depend on the revision. In the table, "in
the flow" means that a make target builds the view, and "planned" that no
stage writes it yet.

.. list-table::
   :header-rows: 1
   :widths: 24 40 16 20

   * - view
     - path
     - make target
     - state
   * - synthesized netlists
     - ``build/rast_engine/synth.v``, ``build/scrubbird_rast/synth.v`` (the
       engine as a black box)
     - ``synth``
     - in the flow
   * - constraints, ``func`` and ``shift``
     - ``constraints/rast_engine_func.sdc``, ``rast_engine_shift.sdc``,
       ``scrubbird_rast_func.sdc``, ``scrubbird_rast_shift.sdc``
     - sources
     - in the flow
   * - engine netlists with scan chains
     - ``build/rast_engine/REV/stitch.v``, ``placed.v``, ``placed.def``
     - ``place-engine``
     - in the flow
   * - engine abstract
     - ``build/rast_engine/REV/rast_engine.lef``
     - ``views-engine``
     - in the flow
   * - engine Liberty, SS, TT and FF
     - ``build/rast_engine/REV/rast_engine_SS.lib``, ``_TT.lib``,
       ``_FF.lib``
     - ``views-engine``
     - in the flow
   * - block netlists with scan chains
     - ``build/scrubbird_rast/REV/stitch.v``, ``placed.v``, ``placed.def``
     - ``place-top``
     - in the flow
   * - clock tree, routing and final netlists
     - ``cts.def``, ``routed.def``, ``final.def``, ``final.v`` in each
       layout folder
     - ``cts-``, ``route-``, ``final-``
     - planned
   * - GDS of the engine and of the block, engines merged
     - ``final.gds`` in each layout folder
     - ``final-``
     - planned
   * - SPEF of both levels
     - each layout folder
     - ``route-``
     - planned
   * - block abstract and Liberty
     - ``build/scrubbird_rast/REV/``
     - not yet named
     - planned
   * - pin lists of both revisions
     - ``build/scrubbird_rast/REV/``
     - not yet named
     - planned

The views that the flow makes today come from placed databases, before the
clock tree and routing. Their timing uses ideal clocks and parasitics
estimated from placement, and the kit's SRAM views are typical only, so every
timing figure from them is an estimate. No level has been signed off.

The engine partition
--------------------

The engine is hardened once for each revision and placed four times in a 2 x 2
array, with its pin edge toward the horizontal channel in every orientation
(``u_engine0`` MX in the southwest, ``u_engine1`` R180 in the southeast,
``u_engine2`` R0 in the northwest, ``u_engine3`` MY in the northeast). Its
views are built before the block's, which reads its abstract and its SS
Liberty in the floorplan. The abstract blocks M1 to M6 over the whole engine,
apart from its pins and supply straps. Signals therefore cross an engine only
on M7. The engine's supply pins are its M6 straps, on which the block's M7
straps land. Every engine port is registered at the pin, and the engine keeps
40% of the period between its pin and its register. Its Liberty is written
from the ``func`` constraints without their driving cells.

Clocks
------

``clk`` enters at the southwest corner of the south edge, on M5 between 2 and
4 um from the west edge, from the GPU clock spine. It runs at 1.06 GHz. Inside
the block the insertion delay to any flip-flop is at most 600 ps and the skew
at most 100 ps, engine flip-flops included. To the spine the block is a clock
sink of up to 600 ps latency. The link and pixel budgets are taken from the
mean clock arrival at the port registers, and the sort engine and the pixel
receiver must be timed against the same reference.

``hclk`` is the 400 MHz fabric clock, asynchronous to ``clk``, and enters with
the AHB-Lite pins on the north edge. Both clocks run at 100 MHz in ``shift``.
Both must run while either reset is asserted.

Resets
------

``rst_n`` may be asserted and released at any time, because it enters a
two-stage synchronizer. It must stay low for at least two ``clk`` cycles with
the clock running. ``hresetn`` must be asserted and released synchronously to
``hclk``, as AHB-Lite requires.

The two resets are independent and may come in either order. A reset of one
domain alone is defined in the interface document, section "Resets of one
domain". The sort engine must be reset with the core. After ``rst_n`` is
released it starts from zero credits and sends only as ``gl_credit`` grants
them. For a cold start, assert both resets with both clocks running, release
them in either order, and write ``CTRL.ENABLE``. The core starts no batch
until then.

AHB-Lite window
---------------

The block decodes a 4 KiB window (``haddr[11:0]``) behind ``hsel``. Its
registers lie at offsets 0x000 to 0x01C, and every other address completes
with a two-cycle ERROR response. Only 32-bit transfers are supported. OKAY
transfers take no wait state. ``hburst`` and ``hprot`` are ignored. ``irq`` is
a level, active high, registered in the ``hclk`` domain.

Edges and revision B
--------------------

The west edge holds the Gaussian link, the south edge the pixel writer and the
core clock and reset, and the north edge the AHB-Lite slave, the interrupt,
``hclk``, ``hresetn`` and the scan ports. The east edge abuts the ISP and has
no pins. The pin places are given in the specification, section "Floorplan".

Revision B removes a strip of about 5% of the block height (48 rows) along the
full north edge and keeps the width. The west, south and east pins keep their
exact positions, and the clock entry is unchanged. The north pins keep their
order and their places along the edge, which lies lower. The RTL and
synthesized netlists are those of revision A, and B is to be proved equivalent
to A.

``make compare-revisions`` compares the routed top level of revision B with
that of revision A in two parts. The sign-off command's frozen check
(configuration ``signoff/scrubbird_rast_revisions.toml``) starts from revision
A's layout and requires the same ports, every pin but the north ones unchanged
in layer and shape, and every pin on the same edge in the same order. The
change of the die and of the north pins is excepted there, so the project's
own comparison (``checks/compare_revisions.py``) covers it. It sorts the pins
of both layouts by the die edge that they touch and prints the count of each
edge. It then requires the west, south and east pins to be unchanged, the
north pins to lie on revision B's north edge in revision A's order, ``clk``
and ``rst_n`` to be unchanged, and the die to keep its origin and width and to
lose exactly the strip of the floorplan, at least 5% of revision A's height.
The logic of the two layouts is not compared, because each revision stitches
its scan chains by location. Each revision's own sign-off proves its layout
equal to the synthesized netlist instead. ``make compare-revisions-negative`` moves one
west pin in a copy of revision B's layout and expects the comparison to fail.

Scan
----

Full scan runs through 40 chains with their own ports (``scan_in[39:0]``,
``scan_out[39:0]``) and one ``scan_en``. Chains 0 to 31 run through the
engines, eight each, with engine e holding chains 8e to 8e + 7. Chains 32 to
38 hold the block's ``clk`` flip-flops and chain 39 its ``hclk`` flip-flops,
and no chain holds more than 1,500 flip-flops. ``scan_en`` must be 0 in
functional use. In ``shift`` it is 1, both clocks run at 100 MHz, every clock
gate is open, and each scan port has 4 ns of external delay. The RTL ties the
scan outputs to 0, and the chains exist from the layout's scan stitch on. Test
patterns must therefore be made on the stitched netlists.
