Release 1.2: the first record run
=================================

Release 1.2 mends the block's hand-off GDS and takes back the setup slack
that release 1.1 lost, from the same frozen RTL, synthesized netlists and
limits. The first record run, at 5887973, signed off both revisions of the
engine and failed the block's revision A on sign-off's port skew. This
record gives its figures, the cause and the change that followed.

Changes since 1.1
-----------------

* The block's rows and power grid stand 0.54 um inside its die, its macros
  keep their places at the edges, and its M9 straps are the supply pins of
  its DEF and GDS (run record "The block's edges, supply pins and px_ready
  for release 1.2").
* Before each of the block's hold repairs, an input port whose net forks to
  ends that miss hold and ends that don't takes a delay cell before each
  missing end alone, so ``px_ready``'s delay no longer sits ahead of its
  fork. The leaf buffers of the link inputs' registers climb the free tree
  where that lowers the hold shortfall, and the block's tree keeps the
  layers' own spacing. Its global routing stops on any overflow.
* The engine's setup repair at the tree and at global routing changes only
  cells of the paths below a margin of 40 ps, its hold repair takes the
  kit's delay cells, its memories keep the two-buffer climb, and its
  repairs give the memories' clock pins a hold uncertainty of 13 ps (run
  record "Engine setup repair and hold cells for release 1.2").
* One proc lifts the memories' clocks at both levels.
* ``make check-pins`` holds each hand-off pin list to its DEF, and ``make
  check-pins-release`` holds it to release 1.1's lists. The floorplan check
  holds the block's rows to the set-back.

The run
-------

In a clean clone of 5887973 beside the locked files, with an empty
``build/``, ``make signoff SIGNOFF_FLAGS=--record`` synthesized both levels,
built each level of each revision to GDS and ran the sign-off command whole
on the engine of both revisions and on the block of revision A, with the own
checks of revision A. ``build/verdicts/summary``::

    rast_engine-a: SIGNOFF PASS rast_engine-a: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    rast_engine-b: SIGNOFF PASS rast_engine-b: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    scrubbird_rast-a: SIGNOFF FAIL scrubbird_rast-a (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record
    check-own-a: PASS

The block's sign-off run of revision B was stopped once A's had failed, so
B has no sign-off figures, and the revision comparison did not run.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup (SS)
     - hold (FF)
     - static IR drop
     - power
   * - ``rast_engine-a``
     - SIGNOFF PASS
     - +66.9 ps
     - +7.3 ps
     - 0.46%
     - 44.16 mW
   * - ``rast_engine-b``
     - SIGNOFF PASS
     - +63.9 ps
     - +7.4 ps
     - 0.42%
     - 44.30 mW
   * - ``scrubbird_rast-a``
     - SIGNOFF FAIL (clocks)
     - +103.5 ps
     - +5.7 ps
     - 1.79%
     - 228.51 mW

The engine's power splits into 23.50 mW of macros, 8.72 sequential, 7.57
combinational, 4.36 clock and 0.66 leakage in A (23.51, 8.74, 7.59, 4.47
and 0.66 in B), against release 1.1's 23.50, 8.72, 7.50, 4.34 and 0.63
(A). The block's A splits into 218.52, 4.95, 1.10, 3.94 and 0.85 mW,
against 218.16, 4.96, 1.12, 3.83 and 0.86. Revision A's own checks
passed, among them the clock check (insertion 511.0 ps, skew 87.2 ps across
the hierarchy) and flat timing across the engines' boundary (setup +225.5
ps, hold +26.1 ps).

The failure::

    FAIL  clocks       15 of 16 items passed, 574 s
            fail port_skew/func/SS/clk: 0.06523 ns (at most 0.04715), u_intake.in_data[16]$_DFF_P_/CLK at 0.3967, mean 0.462; 104 of 429 port registers over

Sign-off holds every port register within 5% of the period of the mean
clock arrival. The raised leaves had put the link inputs' registers up to
65 ps before the mean (the flow's own estimate after the tree read -60.2 ps
at SS). The climb now stops where a port register on the moved leaf would
come more than 35 ps before the mean at SS, which leaves 12 ps for the
difference between the flow's estimate and sign-off's extraction.

With the bound the trial build of revision A passed sign-off's clocks, slack
and electrical groups, but revision B failed hold at five ``px_ready`` ends
(worst -7.5 ps at FF, ``tile_sent``), where the flow's final timing read
+7.0 ps. Sign-off derates the capture clock by 5%, and its capture clock at
``tile_sent`` came 17 ps after the flow's; an input port's path shares no
clock with the capture to give back as reconvergence credit, so input ports
lose the whole derate. The routed ECO therefore aims the branch delays at
20 ps, and it reads the constraints again on the extracted wires, as
sign-off does. Aimed at 20 ps at the tree and at global routing as well,
the branch delays left A's global routes with an edge over in the strip.

On the trial build of 9e1aebe's scripts revision A passes sign-off's
clocks, slack and electrical groups. Revision B passes clocks and
electrical and now fails hold at two other ends, from an engine's status
output into the broadcast unit, for the same reason::

    fail hold/func/FF: -0.004516 ns (at least 0), u_engine2/stat_busy to u_bcast.middle_busy[2]$_DFF_P_/D; 2 of 21004 endpoints miss, by 0.006162 ns in all

A derate of 5% early and late set in the ECO's session changed none of its
figures. That was read as the flow leaving the derate out; the next section
shows that the flow's constraints carry it already and that the cause lay in
the extraction.

.. list-table::
   :header-rows: 1

   * - trial build of 9e1aebe's scripts
     - A
     - B
   * - hold cells, engine and top level
     - 622, 397
     - 748, 997
   * - flow's final setup and hold, top level
     - +99.1, +7.2 ps
     - +72.3, +7.1 ps
   * - sign-off (clocks, slack, electrical), top level
     - pass
     - hold -4.5 ps at FF
   * - gcell edges over after global routing
     - none
     - none

The engine's final DEFs and the block's, and the synthesized netlists, have
the same checksums as those of the trial build of 5887973's scripts in the
development checkout. On those layouts ``make handoff``, ``make
check-views``, ``make check-handoff-sdc``, ``make check-gds``, ``make
check-pins`` and ``make check-pins-release`` passed in both revisions, and
the negative targets of the three last failed as they must (revision A).

Extraction
----------

The flow's constraints are the functional SDC, which sets sign-off's 5%
derate, so a derate set again in the ECO could change nothing. Timed in the
layout session on the same final database of revision B, the path from
``u_engine2/stat_busy`` to ``u_bcast.middle_busy[2]`` read +11.3 ps on the
flow's own parasitics and -4.5 ps on sign-off's, exactly sign-off's figure.
The launch side agreed within 3 ps; the capture clock, 22 buffers deep, came
18 ps later on sign-off's parasitics, all of it on six long nets
(those that ``clkbuf_12_1_0_clk`` to ``clkbuf_16_6_0_clk`` and
``clkbuf_leaf_17_clk`` drive, 1 to 5 ps a stage). On these nets both files
give totals within 1%, but the flow's extraction splits them into about
three times as many resistors (56 against 18 on ``clknet_14_3_0_clk``), and
over the whole design it gives 9% more capacitance (85.2 against 78.3 pF). Over the 400 worst hold ends of the design the two
agree within 1 ps at the median; the long clock nets stand out.

The router's extraction took none of its options towards sign-off's
figures: a resistance limit of 50 ohms, a coupling threshold of 0.1 fF,
exact pricing, the LEF's resistance and a context depth of 1 each moved the
path by under 1 ps. OpenRCX in OpenROAD, run on the final DEF with the
platform's RC rules and the platform's via resistances (which its RC file
gives only to the wire estimates), gave a file equal to sign-off's in every
line but the header, in 17 s.

The top level's routed ECO and final report now read OpenRCX's parasitics
(``flow/extract.tcl``), and the hand-off SPEF is that file. Rebuilt from the
routed databases of 9e1aebe's scripts at f9d4339:

.. list-table::
   :header-rows: 1

   * - top level, f9d4339
     - A
     - B
   * - ECO before repair: setup, hold
     - +95.0, +4.1 ps
     - +67.0, -6.0 ps
   * - ECO: hold ends mended, cells
     - 32 ends, 34 cells and 11 branch delays
     - 91 ends, 92 cells and 9 branch delays
   * - flow's final setup and hold
     - +96.8, +7.0 ps
     - +63.5, +7.1 ps
   * - sign-off (clocks, slack, electrical): setup, hold
     - pass, +96.2, +7.1 ps
     - pass, +67.8, +7.1 ps
   * - hold cells, top level
     - 413
     - 1,069

Flow and sign-off now agree on hold to 0.1 ps. The hold cells rose by 16 in
A and 72 in B against 9e1aebe's trial build, which the repairs on the
flow's parasitics had left short. Both counts miss release 1.1's (398 and
495); the cause in B stands in the run record "The block's edges, supply
pins and px_ready for release 1.2": the tree puts the gated subtrees of the
pixel writer's merge stage later than the skid slots that feed them, and the
repairs at the tree (688 cells), at global routing (280) and in the ECO
(101) fill the difference. In A, 286 of the cells mend the link inputs at
the tree. These two misses stand in the README's targets and weaknesses, not
in ``signoff/pending``: the release run allows nothing open, and whether it
counts a row of the project's own as open was not tried.

Not run
-------

The block's sign-off of revision B, its own checks and the revision
comparison in the record run of 5887973. On the trial builds of 9e1aebe's
and f9d4339's scripts only the clocks, slack and electrical groups of the
block ran, so their power, IR drop, DRC and LVS are those of 5887973's
revision A alone. The next record run is the second record run of release
1.2.
