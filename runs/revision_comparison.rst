Revision B against revision A
=============================

``make compare-revisions`` ran at the end of the closure run (run record
"Closure: one clean sign-off run of every level"), on the routed top levels
of both revisions built in that run. It has two parts. The sign-off
command's frozen check, configured in ``signoff/scrubbird_rast_revisions.toml``
with revision A's final DEF as its start and revision B's as its layout,
keeps the ports, the pin shapes, the pin order and the outline, with the
north pins (``h*``, ``irq``, ``scan_*``), the die and the core excepted for
the strip. The project's own comparison, ``checks/compare_revisions.py``,
covers what the exceptions leave out: the north pins on B's north edge in
A's order, the clock entry, and an outline that loses only the strip.

::

    signoff run signoff/scrubbird_rast_revisions.toml -D stage=final --only frozen --out build/signoff/scrubbird_rast-revisions -j 4
    PASS  frozen       5 of 5 items passed, 130 s
            note: pins: frozen.except allows 177 changes
            note: outline: frozen.except allows 2 changes

The pin lists by edge and the own comparison::

    revision      west   south    east   north   other   total
    a              132     279       0     177       0     588
    b              132     279       0     177       0     588
    die a: 504.900 x 252.450 um at (0.000, 0.000); b: 504.900 x 239.490 um at (0.000, 0.000)
    pass outline: only the north strip differs, 12.960 um (5.13% of a's height)
    pass kept edges: 411 west, south and east pins equal in layer, shape and position
    pass north edge: 177 pins on b's north edge in a's order, 177 at a's x
    pass clock entry: clk unchanged, M5 at (2.496, 0.000) on the south edge
    pass clock entry: rst_n unchanged, M5 at (3.504, 0.000) on the south edge
    revision comparison: all passed

The logic of the two layouts is not compared there, since each revision
stitches its scan chains by location and so differs from the other at the
scan inputs. Each revision is proved equal to the same frozen synthesized
netlist by its own sign-off run's equivalence items instead.

``make compare-revisions-negative``, run on the same layouts in another
checkout of the same flow (route-63 and route-64, whose DEFs are identical to
the closure run's), moves ``gl_data[0]`` 0.576 um north in a copy of revision
B's DEF, and then gives the comparison a missing layout. It failed both
times, as it should::

    FAIL compare: west pin gl_data[0] moved: M4 (0.000, 63.600, 0.084, 63.624) is now M4 (0.000, 64.176, 0.084, 64.200)
    FAIL compare: build/checks/compare_negative/missing.def: No such file or directory

The frozen check itself belongs to the sign-off command and is not tested
here.
