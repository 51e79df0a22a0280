Placement with the reset tree
=============================

Runs place-17 to place-20 took both levels of both revisions from synthesis
to placement on the RTL of commit 9db2ffe, with ``make synth``, ``make
layout`` for each revision and ``make check-floorplan``. Timing is at the slow
corner in ``func`` with ideal clocks, estimated wires, 5% derates and 30 ps of
setup uncertainty. The top level is timed through the engine's placed timing
view and the memories' typical-only views, so its figures are estimates.

Cause and fix
-------------

In runs pnr-15 and pnr-16 the top level missed by about 0.5 ns. Every failing
endpoint started at the core reset synchronizer, which reached about 10,000
registers and the four engine pins in one cycle, or at the busy flag, which
ORed flags from the whole die into one register::

    -498.1  15  u_reset_sync ... -> u_parambuf.macro_ce[*]
    -436.1      u_reset_sync ... -> u_intake.entries_left[*]
    -477.6  14  u_bcast.busy[3] -> core_busy

The RTL now distributes the reset through one register stage per region and
one per unit, and collects the busy flag through a registered OR tree. The
worst top-level paths are now scan outputs in ``func``::

    93.4   5  u_ahb.mirror_hold[56] -> scan_out[34]          (revision a)
    -0.6   7  u_intake.g_row[12].entry[120] -> scan_out[33]  (revision b)

Results
-------

.. list-table::
   :header-rows: 1

   * - level, revision
     - before (ps)
     - after WNS / TNS (ps)
     - placed utilization
   * - engine, a
     - +45.0
     - +45.0 / 0
     - 50.9%
   * - engine, b
     - +56.1
     - +56.1 / 0
     - 52.7%
   * - top, a
     - -498.1
     - +93.4 / 0
     - 81% (engines included)
   * - top, b
     - -477.6
     - -0.6 / -0.6
     - 83% (engines included)

The floorplan check passed on both revisions. Not run here: clock trees,
global and detailed routing, parasitic extraction and hold analysis.
