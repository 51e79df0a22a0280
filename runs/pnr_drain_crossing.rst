Drain beats across the south engines
====================================

With the pixel writer in the south strip (runs pnr-05 to pnr-08), the top
level still failed on paths from each engine's drn_valid into its skid:

.. code-block:: text

   slack_ps  depth  startpoint            endpoint
   -401.0    11     u_engine3/drn_valid   u_pixwr.g_skid[3].u_skid.drn_ready
   -335.0    14     u_engine1/drn_valid   u_pixwr.g_skid[1].u_skid.slot_open[0]

The path showed two causes. The engine's timing view gave drn_valid a
clock-to-output of 364 ps at the top-level load, because the output register
drove the pin with its own weak output. And repair placed its buffers on the
net beside the engine it crosses, since none can stand over an engine, so the
net ran through five buffers with about 40 fF each (420 ps of wire).

Two changes followed. The engine flow puts a BUFx6f on every output pin
before global placement, which brought drn_valid to 164 ps. The top-level flow
marks the nets of all engine drn_* pins dont_touch, so that repair leaves them
as single wires from that buffer, to be routed on M7 over the south engines
as the plan has it (no route has been run yet).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - top WNS (ps)
     - top TNS (ps)
   * - pnr-07
     - neither
     - -401.0
     - -6,300.6
   * - trial
     - output buffers in the engine
     - -596.8 (core_busy), -302.1 on drn_valid
     - -3,358.5
   * - pnr-11
     - output buffers and whole drain nets
     - -567.0 (core_busy), then -53.2
     - -637.8

With both changes no drain path is among the failing ones; three endpoints
fail in pnr-11, core_busy among them (see the first placement record). The
trial ran on the same top-level netlist with an engine placed from an earlier
synthesis of the same RTL (100,395 cells). The engine itself kept its timing:
+9.3 ps in revision a and -3.7 ps in revision b (runs pnr-09 and pnr-10).
