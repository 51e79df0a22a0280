Top level: sign-off of both revisions
=====================================

Route-54 and route-55 rebuilt the top level of both revisions from the power
grid with ``make REV=a final-top`` and ``make REV=b final-top`` at f972a6d,
on the synthesis of 5223b1f. The sign-off command then ran whole on each, in
a clean checkout of f972a6d with ``signoff run signoff/scrubbird_rast.toml
-D rev=REV --record``, one run at a time, and the project's own checks ran
with ``make -k REV=REV CHECK_STAGE=final check-own`` on the routed netlists
and the sign-off's parasitics.

First run
---------

Revision a's first whole run (at d61ccaf, route-53's layout, 40 minutes)
passed 27 items and failed two::

    FAIL  ir           0 of 2 items passed, 1204 s
            fail drop/VDD: 4.0941 % (at most 2), 28.7 mV at u_engine2 (191.595, 195.297)
            fail drop/VSS: 3.7567 % (at most 2), 26.3 mV at u_engine2 (191.595, 194.913)
    FAIL  levels       0 of 1 items passed, 0 s
            fail rast_engine: build/signoff/rast_engine-a/report.json says FAIL

The engine's report of that day failed on a pending row that its own record
had answered. The drop lay in M8 and M9 between the feed points and the
engines, whose current sign-off draws at each engine's centre; straps there
may be 2 um wide at most, so they stand denser since f972a6d (M8 every 6 um,
M9 every 10 um for each net). A trial at M8 every 10 um and M9 every 20 um
read 2.02% and 2.81%.

Revision a
----------

::

    PASS  slack        36 of 36 items passed, 254 s
    PASS  clocks       16 of 16 items passed, 793 s
    PASS  power        4 of 4 items passed, 989 s
    PASS  lvs          7 of 7 items passed, 1194 s
    PASS  mutants      2 of 2 items passed, 1314 s
    PASS  ir           2 of 2 items passed, 1451 s
    PASS  drc          3 of 3 items passed, 2277 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS scrubbird_rast-a: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +36.8 ps (SS), hold +9.4 ps (FF), IR drop 1.93% (13.5 mV), 230.8 mW
on the sustained workload (220.5 mW of it in the engines and memories), 28,237
placed cells, 81.2% of the die under cells and macros, no router or DRC
violation. The mutant check caught 96.7% of the draw and 85% of its control
mutants; its four survivors are taken up in af570d0.

The project's own checks on the routed revision a::

    PASS scan shift scrubbird_rast: 40 chains of 145 to 1396 registers (52564 in all), 2856 shift cycles, simulated in 4 s
    PASS xstate core_reset: BENCH PASS after 7586 core cycles, no control output unknown after reset
    PASS vt rast_engine: SLVT 5040 of 75997 cells, 6.6% (limit 35%; 89478 tap and fill cells left out)
    PASS vt scrubbird_rast: SLVT 669 of 28237 cells, 2.4% (limit 35%; 98790 tap and fill cells left out)
    PASS clock: insertion 513.3 ps (limit 600), clk skew 47.2 ps (limit 100); routed layout: extracted parasitics
    PASS flat timing: paths between top and block registers, setup WNS 215.8 ps (SS func), worst TNS 0.0 ps
         (SS func), hold WNS 25.6 ps (FF func), worst TNS 0.0 ps (SS func); routed layout: extracted parasitics
    PASS channels: 6 channels among 4 engines and the hub (east edge at x 85.605 um), widest 9.990 um, limit 10 um

The worst paths across an engine's boundary are the broadcast's last stage
into the engines' pin registers (``u_bcast.out_data[16] ->
u_engine3/beat_data[16]``, +215.8 ps at SS) and, for hold, the drain beats
into the skid slots (+25.6 ps at FF).

Revision b
----------

::

    FAIL  electrical   7 of 13 items passed, 229 s
            fail slew/func/SS: 4 pins over; worst u_pixwr.g_skid[3].u_skid.g_slot[1].u_gate.u_icg/SE 0.3526 ns
                 (at most 0.32), u_pixwr.g_skid[3].u_skid.g_slot[2].u_gate.u_icg/SE 0.3525 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 235 s
    PASS  ir           2 of 2 items passed, 1270 s
    SIGNOFF FAIL scrubbird_rast-b (not signed off): 28 passed; failed: electrical; not applicable: frozen,
                 antenna, rebuilt, faults, record

Setup +71.3 ps, hold +9.4 ps, IR drop 1.66%, 230.6 mW, 28,939 placed cells,
83.0% of the die under cells and macros. Every other item passed. The four
pins are the scan enables of clock gates at the far end of a branch of the
scan-enable tree; the ECO stage had repaired hold alone. With slew repair
added to the ECO stage, revision b's routed database took 1,232 new or resized
cells and routed with no violation, and a sign-off run of the electrical,
slack and routing items alone then passed (setup +70.9 ps, hold +9.4 ps).

The project's own checks on the routed revision b::

    PASS scan shift scrubbird_rast: 40 chains of 145 to 1396 registers (52564 in all), 2856 shift cycles, simulated in 12 s
    PASS vt scrubbird_rast: SLVT 574 of 28939 cells, 2.0% (limit 35%; 87682 tap and fill cells left out)
    PASS clock: insertion 493.0 ps (limit 600), clk skew 33.9 ps (limit 100); routed layout: extracted parasitics
    PASS flat timing: paths between top and block registers, setup WNS 212.3 ps (SS func), worst TNS 0.0 ps
         (SS func), hold WNS 29.4 ps (FF func), worst TNS 0.0 ps (SS func); routed layout: extracted parasitics
    PASS channels: 6 channels among 4 engines and the hub (east edge at x 76.533 um), widest 9.990 um, limit 10 um

Each own check was also seen to fail on a bad input (``make -k REV=a
CHECK_STAGE=final check-own-negative``), for example ``FAIL clock:
insertion 513.3 ps (limit 1), clk skew 47.2 ps (limit 1)``.
