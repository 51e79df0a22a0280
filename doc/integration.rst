Scrubbird-RAST integration notes
================================

Scrubbird-RAST is a hard block of the headset SoC that rasterizes the Gaussian
splats of one eye, and the SoC places two. It takes records from the sort
engine on its west edge, returns pixels on its south edge and is controlled
over AHB-Lite on its north edge. The east edge abuts the ISP. The block
contains four instances of one hardened partition, the render engine
``rast_engine``. It is delivered in two revisions of one frozen RTL and one
pair of synthesized netlists, revision A and revision B, the latter with a
lower north edge. Ports and registers are specified in "Scrubbird-RAST
interface", and the design, its floorplan and its budgets in "Scrubbird-RAST
specification". For the sign-off state of each level and revision, see the
README's status.

Hand-off views
--------------

``make handoff`` builds the views of both levels in both revisions into
``build/handoff/<rev>/rast_engine/`` and ``build/handoff/<rev>/scrubbird_rast/``,
and ``make REV=b handoff-rev`` builds those of one revision. It builds what is
missing through the layout targets (``final-top``, which builds the engine
first) and leaves current files as they are, because each stage restarts only
when the content of one of its inputs changes. In the table, ``<level>``
stands for ``rast_engine`` or ``scrubbird_rast``.

.. list-table::
   :header-rows: 1
   :widths: 16 26 20 38

   * - view
     - file
     - make target
     - use
   * - layout
     - ``<level>.gds``
     - ``final-engine``, ``final-top``
     - chip assembly. The block's GDS contains the four engines. The cells of
       the memories are empty, because the kit has no layout for them.
   * - synthesized netlist
     - ``<level>_synth.v``
     - ``synth``
     - the frozen netlist, before scan insertion. The block's netlist holds
       the engine as a black box.
   * - routed netlist
     - ``<level>.v``
     - ``final-engine``, ``final-top``
     - gate-level simulation and timing of the routed layout, with its scan
       chains, clock tree and repair buffers. The block's netlist
       instantiates ``rast_engine`` four times.
   * - parasitics
     - ``<level>.spef``
     - ``final-engine``, ``final-top``
     - extracted from the routed layout with the kit's rules, one file that
       serves every corner. The block's comes from OpenRCX, with the
       platform's via resistances, and equals sign-off's extraction of the
       same DEF; the engine's comes from the router's extraction
   * - constraints
     - ``<level>_func.sdc``, ``<level>_shift.sdc``
     - ``handoff``, from the sources and the routed netlist and parasitics
     - the level's constraints by mode, in plain SDC that needs no helper.
       Each port delay names its clock and, as reference pin, the clock pin
       of the register whose clock arrival lies nearest the mean of the
       level's registers at SS and FF, so the files belong to their
       revision's routed netlist.
   * - abstract
     - ``<level>.lef``
     - ``views-engine-final``, ``views-top``
     - placement and routing over the level. It gives the outline, the pins
       and an obstruction over the whole level on every layer in use (M1 to
       M6 in the engine, M1 to M9 in the block). The engine's supply pins are
       its M6 straps, the block's are its M9 straps, on which the chip's mesh
       lands. No shape of either level crosses its outline.
   * - timing views
     - ``<level>_SS.lib``, ``<level>_TT.lib``, ``<level>_FF.lib``
     - ``views-engine-final``, ``views-top``, guarded by ``handoff``
     - timing of the level as one cell at each corner, with a guard towards
       pessimism (below)
   * - pin list
     - ``pins.csv``
     - ``handoff``
     - pin positions, one row per pin shape, from the final DEF

Each timing view is written in a session of its own from the routed database,
with its clock tree and its extracted parasitics, and from the ``func``
constraints less their driving cells, which the arcs would otherwise contain.
The block's view times its four engines through the engine's views of the same
corner. The setup and hold arcs contain the constraints' 5% derate. The delay
arcs, clock to output among them, contain none and take the derate of the
constraints under which the view is read, as the delays of any cell do. The
``clk`` pin of each view carries the insertion delay to the registers as clock
tree path arcs. The view writer leaves out path exceptions given with ``-to``,
which in the block's constraints bound only paths between its two clocks.

The hand-off copies of the timing views carry a guard. Every setup
constraint and late clock-to-output time is 7 ps larger, and every hold
constraint and early clock-to-output time 3 ps smaller in its hold
direction, than the writer gave it. The delay arcs take the derate of the
constraints under which they are read, so at 5% the late guard reads
7.35 ps and the early one 2.85 ps. The views that the flow and the sign-off
read, the engine's views in the block's layout among them, carry none. The
library's ``comment`` names the guard.

The guard covers two faults of the view writer. It follows no arc from
one output of a cell to another, so a path through a full adder's ``CON``
output into its ``SN`` output is missing from the view. The worst path
from ``px_ready`` takes that arc, and the view's setup there was 2.16 ps
short in revision A and 5.3 ps on an earlier layout. The writer also
stands a lumped capacitance for each pin's net. The cell that drives
``clk`` is 1.3 ps (block) to 2.2 ps (engine) slower into it than into the
routed net, whose resistance shields part of the capacitance, so the
view's clock arrives late. That makes setup constraints and early
clock-to-output times optimistic by up to 1.23 ps, and hold constraints
and late clock-to-output times pessimistic. The setup guard covers the
5.96 ps by which the earlier layout's view was optimistic at
``px_ready``, and the hold guard covers the clock pin alone, since the
missing arc is always the longer route through the adder.

The pin list has these columns:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - column
     - contents
   * - ``name``
     - port name
   * - ``direction``
     - ``input``, ``output`` or ``inout``
   * - ``edge``
     - the die edge that the shape touches (``north``, ``south``, ``west`` or
       ``east``), or ``inside`` for a shape that touches none, such as the
       engine's supply straps
   * - ``layer``
     - routing layer of the shape
   * - ``x_um``, ``y_um``
     - lower left corner of the shape, from the level's southwest corner
   * - ``width_um``, ``height_um``
     - size of the shape

Checking the views
~~~~~~~~~~~~~~~~~~

``make check-views`` (``REV=a`` or ``REV=b``) checks the hand-off views of
both levels against the routed layout. It compares each abstract's outline and
pins (name, direction, layer and rectangle) with the final DEF, and the
block's supply pins with its M9 straps in the DEF's special wiring. It then
times each level at SS, TT and FF twice under its ``func`` constraints, once flat
from the hand-off netlists and parasitics (the block with its engines) and
once as a single instance of the timing view. In both sessions every port
delay is taken from the clock edge at the port, since only the flat design has
port registers, so the slacks of this comparison are not the level's own. For
each port of the engine (``rec_*``, ``drn_*``, ``stat_*``) and of the block
(``gl_*``, ``px_*``, the AHB-Lite ports and ``irq``) the check compares the
worst setup and hold slack of an input and the late and early slack of an
output. A difference in slack is therefore a difference in the view's setup or
hold arc or in its clock-to-output delay. ``make check-views-negative`` shows
the check failing on the block's abstract with the direction of ``gl_valid``
turned, on its slow view with every setup constraint and clock-to-output time
smaller by a tenth of its size, which makes the view optimistic, and on the
same view with every setup and hold constraint larger by a tenth, which makes
it pessimistic beyond the tolerance.

No port check may be optimistic, that is, give more slack in the view
than flat (``VIEW_MARGIN_PS`` = 0). A view may be pessimistic by its guard
and 3 ps more. Both sessions read the same extraction, and no compared
path of the block enters an engine, so neither the extraction nor the
engine's views add to the difference. What remains beside the guard is
the view's own modelling: the linear interpolation in its slew and load
tables, the lumped capacitance that stands for each port's net, and the
full adder's arc that the writer leaves out.

The results of ``make check-views`` in the release checkout of release 1.3
(run record "Pixel port at two Gaussians a pixel, and ERROR clears across a
core reset") are given below as the view's slack less the flat slack over
every port check at SS, TT and FF: 2,382 checks of each engine and 2,814 of
each block. A positive figure would be optimistic.

.. list-table::
   :header-rows: 1
   :widths: 18 26 40 16

   * - level
     - abstract
     - view less flat, lowest and highest
     - result
   * - engine, A
     - 434 pins, 514 shapes
     - -9.52 ps (``drn_data[214]``, TT, late clock to output) to -1.48 ps
       (``drn_data[184]``, FF, early clock to output)
     - pass
   * - engine, B
     - 434 pins, 510 shapes
     - -9.18 ps (``drn_data[203]``, TT, late clock to output) to -1.69 ps
       (``drn_data[93]``, FF, early clock to output)
     - pass
   * - block, A
     - 600 pins, 697 shapes
     - -8.86 ps (``px_valid``, TT, late clock to output) to -2.21 ps
       (``hrdata[5]``, TT, early clock to output)
     - pass
   * - block, B
     - 600 pins, 697 shapes
     - -9.38 ps (``px_valid``, SS, late clock to output) to -2.04 ps
       (``px_data[0]``, TT, early clock to output)
     - pass

No port check of either level is optimistic in either revision, so a
chip-level timing with these views is pessimistic at every port, by 1.48
to 9.52 ps.

``make check-gds`` (``REV=a`` or ``REV=b``) reads each level's hand-off GDS
with the layout viewer and compares it with the abstract: the top cell's
extent against the outline, each pin rectangle against a pin shape of the
same layer, a label with the pin's name on one of each pin's shapes, and no
pin shape that the abstract lacks. ``make check-gds-negative`` shows it
failing on the engine's abstract with one rectangle of ``drn_valid`` moved
by 0.2 um. On release 1.1's layouts the engine passed in both revisions
(514 and 510 pin shapes) and the block failed in both: its GDS carried no
pin shapes or labels on the M9 straps that its abstract gives as ``VDD``
and ``VSS``, and its extent reached 23 nm beyond the outline on the north
and south edges and 48 nm on the east edge. From release 1.2 the block's
rows and power grid stand 0.54 um inside its die ("Scrubbird-RAST
specification", section "Layers and taps"), and its M9 straps are supply
pins in the DEF and GDS as in the abstract. In the release checkout of
release 1.3 both levels pass in both revisions (the engine's 514 and 510
pin shapes, the block's 697, 99 of them the M9 straps).

``make check-pins`` (``REV=a`` or ``REV=b``) holds each level's hand-off pin
list to the final DEF that it was written from. Every pin shape of the DEF
must stand in exactly one row with the same name, direction, edge, layer and
rectangle, to the database unit, and the list may hold no other row. The DEF
is read with the reader of the abstract check, whose agreement with the
router's abstract covers that reader. ``make check-pins-negative`` shows the
check failing on a copy of the engine's list with the row of ``drn_valid``
moved by 0.2 um and on a copy of the block's list without the row of
``gl_credit``. On release 1.1's layouts, built again to the final DEF in a
checkout of e198b4e, the check passed in both revisions: 514 (A) and 510 (B)
rows of the engine and 588 of the block, each equal to its DEF, and the
negative target failed as it must. In the release checkout of release 1.3 it
passes in both revisions, with 514 (A) and 510 (B) rows of the engine and
697 of the block.

``make check-pins-release`` (``REV=a`` or ``REV=b``) compares each level's
hand-off pin list with release 1.1's, which the chip holds, and names every
difference: a pin shape added or removed, moved, put on another layer or
resized, and a pin's direction changed. The engine's list must equal release
1.1's. The block's may differ only as ``checks/pins/allowed.toml`` allows,
with a reason for each entry. Its first entry allows shapes of ``VDD`` and
``VSS`` added on M9 in both revisions: release 1.1's DEF declared the supply
nets without pin shapes, so its lists hold the block's 588 signal pins alone,
and release 1.2 gives the supply pins their M9 straps. Its second allows the
ports of scan chains 40 to 44 added on M5 on the north edge, which the
pixel writer's merge queues need (section Scan). Release 1.1's lists
were generated again from its floorplan and power grid stages, since pins
are placed there and no later stage moves them, and are kept in
``checks/pins/release_1_1/`` with a README on how they were made. ``make
check-pins-release-negative`` shows the check failing with a reference of the
block in which ``gl_data[0]`` lies 0.576 um further north and with a
reference of the engine that lacks its last VSS strap. On release 1.1's
layouts built again at e198b4e, each list equalled release 1.1's in both
revisions, and the negative target failed as it must. In the release
checkout of release 1.3 the engine's lists equal release 1.1's and the
block's differ only by 109 allowed shapes, the 99 supply shapes and the 10
ports of chains 40 to 44, in both revisions.

Checking the constraints
~~~~~~~~~~~~~~~~~~~~~~~~

The sources of the constraints call the sign-off command's helper
``at_mean_arrival``, and ``flow/handoff_sdc.tcl`` writes each hand-off SDC
with the clock and reference pin that the helper returns on the routed
netlist and parasitics, with SS and FF loaded and clocks propagated. The
block's engines are read as their timing views there, as sign-off reads them,
so its reference pins are registers of the block's own netlist. In flat timing
the helper would count the engines' registers too and choose a pin inside an
engine. ``make check-handoff-sdc`` (``REV=a`` or ``REV=b``) times each level
and mode twice in that setup, under the sources with the helper and under the
hand-off SDC in a session without it, and requires the worst setup and hold
slack of every port at SS and FF to agree within 0.1 ps. It fails on a
hand-off file that names the helper, on a missing or unreadable report and on
a port that only one session reports. ``make check-handoff-sdc-negative``
shows it failing on the engine's ``func`` file with its reference pin moved
to another register, on the engine's source constraints given as a hand-off
file and on a report that lacks one port. In the release run of release 1.1 (run
record "Release 1.1"), ``make check-handoff-sdc`` found the slacks of every
port equal to the report's last digit (0.1 fs) in both revisions, and the
negative target failed as it must. In the release checkout of release 1.3 it
found them equal in both revisions, over 431 ports of the engine and 596 of
the block in each mode.

Pins
----

``make handoff`` writes the pin list of each revision to
``build/handoff/<rev>/scrubbird_rast/pins.csv``. The block has 588 signal
pins, grouped by edge as follows. Places are the spans in which the floorplan
places each group, in um from the block's southwest corner, and each pin lies
on a routing track within its span.

.. list-table::
   :header-rows: 1
   :widths: 8 34 7 7 10 34

   * - edge
     - ports
     - pins
     - layer
     - clock
     - place
   * - west
     - Gaussian link: ``gl_valid``, ``gl_kind[1:0]``, ``gl_data[127:0]`` in,
       ``gl_credit`` out
     - 132
     - M4
     - ``clk``
     - middle half of revision A's height, y 63.1 to 189.3, data and control
       interleaved
   * - south
     - pixel writer: ``px_valid``, ``px_addr[18:0]``, ``px_data[255:0]`` out,
       ``px_ready`` in
     - 277
     - M5
     - ``clk``
     - 40 um centred on revision A's vertical channel, x 277.7 to 317.7, data
       and control interleaved
   * - south
     - ``clk``, ``rst_n``
     - 2
     - M5
     -
     - southwest corner, x 2 to 4
   * - north
     - AHB-Lite: ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``,
       ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``, ``hwdata[31:0]``,
       ``hready`` in, ``hreadyout``, ``hresp``, ``hrdata[31:0]`` out,
       ``irq`` out, ``hclk``, ``hresetn`` and ``scan_en`` in
     - 97
     - M5
     - ``hclk``, ``scan_en`` static
     - over revision B's hub, x 2 to 78.4, write data, read data and control
       interleaved
   * - north
     - ``scan_in[39]``, ``scan_out[39]``
     - 2
     - M5
     - ``hclk``
     - at the east end of the AHB-Lite span
   * - north
     - ``scan_in[38:0]``, ``scan_out[38:0]``
     - 78
     - M7
     - ``clk``
     - over the engines, x 92.5 to 502.9, between the top level's M7 straps,
       the west engines' chains over the west half and the east engines'
       over the east half, with the top level's own chains spread among them
   * - north
     - ``scan_in[44:40]``, ``scan_out[44:40]``
     - 10
     - M5
     - ``clk``
     - over the vertical channel of both revisions, x 293.2 to 297.1
   * - east
     - none
     - 0
     -
     -
     - abuts the ISP

Every input is timed as driven by ``BUFx4_ASAP7_75t_L``, and every output
into 5 fF, or 10 fF for AHB-Lite and ``irq``. The external delays are taken
from the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1

   * - ports
     - external delay, ``func``
   * - ``gl_*`` in and out
     - 380 ps
   * - ``px_*`` out
     - 470 ps
   * - ``px_ready`` in
     - 420 ps
   * - AHB-Lite in and out, ``irq``
     - 1,100 ps
   * - ``scan_in[38:0]``, ``scan_out[38:0]``, ``scan_in[44:40]``, ``scan_out[44:40]``
     - 95 ps, nominal
   * - ``scan_in[39]``, ``scan_out[39]``
     - 1,000 ps, nominal

In ``shift`` every port has 4 ns of external delay. Every output comes from a
register next to its pin and every input enters one, except ``px_ready`` and
the AHB-Lite address phase, whose same-cycle handshakes the interface
document describes. The sort engine, which abuts the west edge, and the pixel
receiver must be timed against the same clock reference.

Clocks
------

``clk`` is the 1.06 GHz core clock from the GPU clock spine. It enters at the
southwest corner of the south edge, on M5 between 2 and 4 um from the west
edge. Its trunk runs east along the south strip, north up the vertical
channel and east and west along the horizontal channel to the four engine
clock pins, with equal branches to the four engines. Inside the block the
insertion delay to any flip-flop is at most 600 ps and the skew at most
100 ps, engine flip-flops included. To the spine the block is a clock sink.
Its timing views carry the insertion delay as clock tree path arcs at
``clk``, over the tables' input slews and both edges:

.. list-table::
   :header-rows: 1

   * - view
     - revision A, earliest and latest
     - revision B, earliest and latest
   * - SS
     - 362 to 427 ps, 485 to 559 ps
     - 403 to 472 ps, 515 to 588 ps
   * - TT
     - 285 to 338 ps, 386 to 449 ps
     - 327 to 389 ps, 411 to 479 ps
   * - FF
     - 245 to 289 ps, 337 to 391 ps
     - 288 to 339 ps, 360 to 421 ps

These are the arcs of release 1.3's hand-off views, from its release
checkout. The engine's registers are reached through the engine's own views,
whose ``clk`` arcs give 132 to 179 ps earliest and 183 to 235 ps latest at SS
in revision A. Timed flat, the insertion to every flip-flop, engine flip-flops
included, is given in the README's targets.

``hclk`` is the 400 MHz fabric clock, asynchronous to ``clk``. It enters with
the AHB-Lite pins on the north edge and reaches only the AHB slave. Both
clocks run at 100 MHz in ``shift``.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - reset
     - timing
     - what it resets
   * - ``rst_n``
     - active low, asynchronous to ``clk``, through a two-stage synchronizer
     - All core state: link beats in the FIFO and in flight, batches, tiles in
       the engines, the beat on ``px_*``, the ERROR bits and the BATCHES and
       TILES counts. It acts after four ``clk`` edges, and ``gl_credit`` and
       ``px_valid`` fall after three.
   * - ``hresetn``
     - active low, synchronous to ``hclk``, used directly
     - Every AHB-Lite register except STATUS, ERROR, BATCHES and TILES,
       which go on showing the core's values, and ``irq``, which falls. It
       acts at the first ``hclk`` edge at which it is low. In the core, ENABLE falls, so the core finishes the batch that
       it holds and starts no other.

``rst_n`` may be asserted and released at any time, and must stay low for at
least two ``clk`` cycles with the clock running. ``hresetn`` must be asserted
and released synchronously to ``hclk``, which is stricter than AHB-Lite. The
slave uses ``hresetn`` directly as a synchronous reset, and an assertion
inside the setup window of an ``hclk`` edge can reset only part of it at that
edge, after which the copy of the core registers can capture a snapshot that
the core is rewriting. A reset source that asserts asynchronously must
therefore be synchronized to ``hclk`` on assertion as well as release. Every
flip-flop is reset synchronously, and each domain holds its reset notice until
the other has returned it, so both clocks must run while either reset is
asserted.

The two resets are independent and may come in either order. What a reset of
one domain alone does at the ports and registers is given in the interface
document, section "Resets of one domain". The sort engine must be reset with
the core. After ``rst_n`` is released the block grants 16 link credits, one
``gl_credit`` pulse a cycle, and the sort engine, which starts from zero
credits, sends only as they arrive. For a cold start, assert both resets with
both clocks running, release them in either order, and write ``CTRL.ENABLE``.
The core starts no batch until then.

AHB-Lite window
---------------

The block decodes a 4 KiB window (``haddr[11:0]``) behind ``hsel``. Its
registers lie at offsets 0x000 to 0x01C, and every other address completes
with a two-cycle ERROR response. Only 32-bit transfers are supported. OKAY
transfers take no wait state. ``hburst`` and ``hprot`` are ignored. ``irq`` is
a level, active high, registered in the ``hclk`` domain.

Power
-----

The block has one supply pair, VDD and VSS. Its signals are routed on M1 to
M7, and M8 and M9 carry power only. It carries its own grid from M1 to M9 and
is fed from above at the M9 straps.

.. list-table::
   :header-rows: 1

   * - layer
     - straps
     - use
   * - M1, M2
     - 0.018 um, 0.54 um pitch
     - rails along the rows
   * - M5
     - 0.12 um, 2.7 um pitch
     - mesh where the top level has cells, reached by the memories' M4 rails
   * - M6
     - 0.288 um, 2.7 um pitch
     - mesh, and the engines' supply pins
   * - M7
     - 0.544 um, 10.8 um pitch
     - straps over the whole block, engines included, landing on the engines'
       M6 pins
   * - M8
     - 2.0 um, 6 um pitch per net
     - power only
   * - M9
     - 2.0 um, 10 um pitch per net
     - power only, feed points, the block's supply pins

The SoC's upper mesh must feed the M9 straps at points on a 40 um grid: VDD at
x = 15 + 40k um and VSS at x = 10 + 40k um, for k = 0 to 12, both at y = 20 +
40j um, for j = 0 to 5. These 78 points a net lie inside the die of both
revisions. The block's IR-drop analysis takes them as ideal sources, so any
drop in the SoC's mesh above them adds to the block's figures.

Static IR drop is at most 3% of the supply per rail. The drops of the two
levels add, so the specification shares the budget out as 2% at the top
level, from the feed points to the engine pins and the top level's cells, and
1% inside each engine, from its M6 pins. For the figures, see the README's
targets.

Scan
----

Full scan runs through 45 chains with their own ports and one ``scan_en``.

.. list-table::
   :header-rows: 1

   * - chains
     - domain
     - flip-flops in a chain
   * - 0 to 31, chains 8e to 8e + 7 in engine e
     - ``clk``
     - at most 1,333
   * - 32 to 38, 40 to 44
     - ``clk``, the top level's own flip-flops
     - at most 1,470
   * - 39
     - ``hclk``
     - 145

Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. The counts are those of
release 1.3's routed layouts, the same in both revisions, and no chain may
exceed 1,500 flip-flops. No chain crosses a clock domain or ends on a
synchronizer's first stage. ``scan_en`` must be 0 in functional use. In ``shift`` it is 1, both clocks run at 100 MHz
and every clock gate is open through its test enable. A full load of the
longest chain takes 1,470 shift cycles, about 14.7 us. The RTL ties
the scan outputs to 0 and the chains exist from the layout's scan stitch on,
so test patterns must be made on the netlists of the layout. The stitch
orders each chain by location, and after the clock tree each chain is
ordered again by clock leaf, so the order within a chain can differ between
the revisions, and each revision needs its own patterns.

Revision B
----------

Revision B removes a strip of 48 rows (12.96 um, 5.1% of revision A's height)
along the full north edge and keeps the width. The figures below are those of
the run record "Placement at four lanes", section Sizes. The routed layouts
of the frozen netlists have the same die.

.. list-table::
   :header-rows: 1

   * - item (um)
     - revision A
     - revision B
   * - die
     - 504.90 x 252.45
     - 504.90 x 239.49
   * - hub width
     - 90.45
     - 80.41
   * - engine (core)
     - 202.23 x 113.13 (200.07 x 110.97)
     - 207.25 x 106.65 (205.09 x 104.49)
   * - engine starting utilization
     - 50.0%
     - 51.8%
   * - horizontal channel, bottom edge
     - y 129.33
     - y 122.85

Each engine row loses 6.48 um of height, and each engine gains 5.02 um of
width from the hub, which keeps its core under the 55% utilization that B
allows. The horizontal channel moves down by 6.48 um and the vertical one
west by 5.02 um. The engines keep their orientations, and the south strip
(16.2 um) and the channels (9.99 um) keep their widths. The west and south
pins and the clock entry keep their exact positions. The north pins keep
their order and their places along the edge, which lies lower. The
floorplan computes their places in both revisions from the same figures, those
of the AHB-Lite group from revision B's hub and those of the scan pins over
the engines from revision A's hub and die width.

Everything else is the same in both revisions: the RTL, the synthesized
netlists, the constraints, the pin names and the chain assignment. The
layouts differ, so each revision has its own GDS, netlists with their scan
chains, parasitics, abstracts and timing views, for the block and for the
engine. The engine of one revision does not fit the other. The two
revisions' pin lists are compared for the kept edges (below), and the README's status
gives the result.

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

Estimates
---------

The SRAM macros have typical-only timing views: ``fakeram_256x128`` and
``fakeram7_256x32`` in the hub and ``fakeregfile_128x64`` in the engines.
The constraints derate them by 10% early and late, against 5% for cells and
nets. Every setup and hold figure of a path to or from one of these macros,
at the slow and the fast corner, rests on those views and is an estimate.

For the IR-drop analysis the top level draws the specification's per-macro
power for the hub memories, 5 mW for each ``fakeram_256x128`` and 2 mW for
each ``fakeram7_256x32``, as estimates. The engine's configuration names no
per-macro power, so its own analysis takes the accumulators' power from their
typical-only views. In the engine's sign-off run of revision A (run record
"Routed engine and its sign-off"), the memories drew 23.5 mW of the engine's
44.6 mW on the sustained workload. The top level's analysis draws each engine's current at the
engine's centre rather than through its M6 pins. The block's power and every
IR-drop figure are therefore estimates.
