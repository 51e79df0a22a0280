Routed engine and its sign-off
==============================

Runs route-25 and route-33 took the engine of both revisions from placement
to GDS with ``make REV=a final-engine`` and ``make REV=b final-engine``, and
wrote its abstract and its SS, TT and FF timing views from the routed
database with ``make ENGINE_VIEW_FROM=final views-engine``, one corner a
session. Both revisions then ran the whole sign-off.

Flow
----

The tree is built of BUFx12f (root BUFx16f) in SLVT, with clock wires
estimated on M5 and a skew bound of 30 ps. The four accumulator macros leave
the clock net while the tree is built and then each gets a leaf buffer of
its own beside its pins, fed from the net that feeds the nearest register
leaf. Hung on a register leaf in a first try, their 4 x 25 fF slowed that
leaf to 199 ps of slew and 270 ps of latency. Every port that reached logic
directly got a buffer first (134 ports); sign-off had found ten, among them
the scan outputs that the stitch joins after the ports are buffered.

Setup and hold are repaired with the SS and FF views loaded, hold with a
margin of 10 ps; hold repair put in 5,323 buffers after the tree and
973 more at global routing, mostly on scan paths. Fill and decaps go in before detailed routing.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - revision a
     - revision b
   * - setup WNS after the tree / at global routing / extracted (ps)
     - +39.7 / +27.3 / +45.9
     - +35.6 / +33.1 / +47.0
   * - hold, extracted (ps)
     - +7.0
     - +8.0
   * - global routing overflow, tightest place
     - 0, 93%
     - 0
   * - router violations, DRC markers (check_drc)
     - 0, 0
     - 0, 0
   * - cell area (um2), utilization
     - 11,958, 54%
     - 11,962, 56%
   * - insertion delay at SS, early to late, derated (ps)
     - 156.9 to 218.4
     - 157.3 to 218.1
   * - insertion delay at FF (ps)
     - 99.2 to 143.3
     - not read

The engine's timing views of revision a carry its tree, rising, as 147 to
168 ps (min) and 189 to 211 ps (max) at SS and 97 to 140 ps at FF, by input
slew.

Sign-off
--------

``signoff run signoff/rast_engine.toml -D rev=a`` (and ``rev=b``) took 40
minutes each. Every item of every check passed in both; each check still
reads FAIL only because its row in signoff/pending no longer covers a
failure (``nothing fails under the pending row rast_engine:CHECK: remove the
row``), for antenna, placement, grid, structure, macros, coverage, crossings,
equiv, electrical, parasitics, slack, corners, lvs, rtl, routing,
exceptions, constrained, clocks, sdc, gatesim, drc, mutants, power and ir.
``record`` is open: runs/signoff.csv has no row.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - revision a
     - revision b
   * - setup slack, func SS (ns)
     - 0.0538
     - 0.0529
   * - hold slack, func FF (ns)
     - 0.0072
     - 0.0067
   * - mean clock arrival, SS (ns)
     - 0.184 (TT 0.141, FF 0.119)
     - 0.180
   * - clock skew, port skew (ns)
     - 0.0226, 0.0083
     - 0.0191, 0.0065
   * - clock slew (ps)
     - 26.2
     - 26.9
   * - router violations, DRC violations (stock markers)
     - 0, 0 (28,555)
     - 0, 0 (27,347)
   * - IR drop (limit 1%)
     - 0.67%
     - 0.38%
   * - power (mW), of which memories
     - 44.6, 23.5
     - 44.7
   * - utilization (cells, taps and macros)
     - 53.9%
     - 55.8%

The GDS files that sign-off read carried KLayout's write time in their
headers. The merge now writes no timestamps, so that the same layout gives
the same file, and both GDS files were streamed again from unchanged DEFs; a
new sign-off run is needed for the top level's ``levels`` check to find the
engine's run on those files.

The quick run ``--only slack,electrical,clocks`` before the port buffers
failed electrical on ``port_buffers`` (drn_ready, rec_valid, scan_out[0..7]);
the whole run after them passed it. Figures that touch the accumulators rest
on their typical-only views and are estimates.

Runs of the frozen RTL
----------------------

After the review's RTL fixes and the RTL freeze (5223b1f) the engine's whole
sign-off ran again on the same routed layouts and the restreamed GDS files,
with ``--record``: revision b at d61ccaf, whose inputs equal those of f972a6d
(every file that its report lists has f972a6d's content), and revision a
in a clean checkout of f972a6d, after a run in the shared checkout had read a
bench file in the middle of an edit. Both end::

    SIGNOFF PASS rast_engine-b: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS rast_engine-a: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup +53.8 ps (a) and +52.9 ps (b), hold +7.2 ps and +6.7 ps, IR drop 0.67%
and 0.38%, 44.6 mW on the sustained workload in each.
