Trial synthesis and the lane count
==================================

The first synthesis of the whole RTL, at full size, set the number of blend
lanes per engine. The engine was synthesized alone and flat, the top level
with the engine as a black box, both at the slow corner with LVT cells only,
against the func constraints at 0.943 ns. Slack here is the synthesis
estimate and is no layout result.

.. list-table::
   :header-rows: 1

   * - level
     - lanes
     - cells
     - flip-flops
     - area with macros (um2)
     - slack estimate
   * - engine
     - 8
     - 99,418
     - 15,582
     - 15,584 (8 x fakeregfile_64x64)
     - -173 ps
   * - engine
     - 4
     - 67,969
     - 11,262
     - 10,494 (4 x fakeregfile_128x64)
     - -182 ps
   * - top level, own
     - 
     - 18,853
     - 9,865
     - 10,026 (4 x fakeram_256x128, 2 x fakeram7_256x32)
     - met

Both lane counts are far above the engine's estimate of 27,000 cells. Four
lanes come nearer to it, and eight lanes also exceed the 81,000 cells that
the size check allows against the engine's planned 54,000, so the engine
uses four lanes, each with a fakeregfile_128x64 accumulator. By unit at
eight lanes a lane took about 8,400 cells (about eleven multipliers for the
exact falloff, alpha and blend, and a fourteen-stage pipeline), the coverage
unit about 21,300 (exact division and square roots for the setup, four row
units), the window and crossbar about 6,600 and the drain 3,700. The top
level's own count compares with its estimate of 14,000; the pixel writer's
skids hold 4,484 of its flip-flops.

The worst estimated paths were the coverage unit's per-row square root
(40 cells deep) and the lane's transmittance product into the cutoff test.
The second synthesis, on the finished units with four lanes and 40 scan
ports, gave 67,419 cells and 10,662 flip-flops for the
engine, met by the estimate (+10 ps), and the flip-flop counts set the scan
chains at eight per engine, seven in the top's ``clk`` domain and one in
``hclk``, none over 1,500 flip-flops.
