Release 1.2
===========

Release 1.2 is commit d9df69a. It mends the block's hand-off GDS and takes
back the setup slack that release 1.1 lost, from the same frozen RTL,
synthesized netlists and limits. Its record run, at 6a2b09a, wrote
``runs/signoff.csv``, which d9df69a commits; nothing else changed between
the two commits. The release run, in a clean checkout of d9df69a with the
release bars, is in the section "The release run". The first record run of
the release, at 5887973, and the changes that followed it are in the run
record "Release 1.2: the first record run". A second record run, at db048b6,
signed off all four levels but left the block's hold cells above their
target; its release run was stopped for the fix in the section "Hold cells
at the top level".

Changes since 1.1
-----------------

Those that the run record "Release 1.2: the first record run" lists under
"Changes since 1.1", and since its first record run:

* The link inputs' clock leaves climb no further than 35 ps before the mean
  clock arrival, within sign-off's port skew (04908fc).
* The routed ECO of the block aims the delay cells on a forked input's
  failing branches at 20 ps of hold, and reads the constraints again on
  the extracted wires (9e1aebe).
* The block's routed ECO, its final report and its hand-off SPEF take the
  parasitics that OpenRCX extracts from the routed DEF with the platform's
  via resistances, equal to sign-off's; the router's own extraction had
  hidden a hold miss of -4.5 ps in revision B (f9d4339; run record
  "Release 1.2: the first record run", section "Extraction").
* The block's tree and global routing stage estimate wires from the
  extraction rules (6a2b09a; section "Hold cells at the top level").
* ``signoff/pending`` is empty.

The second record run
---------------------

In a clean clone of db048b6 beside the locked files, with an empty
``build/``, ``make signoff SIGNOFF_FLAGS=--record`` synthesized both levels,
built each level of each revision to GDS and ran the sign-off command whole
on each level, one run at a time, with the own checks on both routed
revisions and the revision comparison. It took 1 hour 25 minutes on 15
cores and wrote ``runs/signoff.csv``. ``build/verdicts/summary``::

    rast_engine-a: SIGNOFF PASS rast_engine-a: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    rast_engine-b: SIGNOFF PASS rast_engine-b: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    scrubbird_rast-a: SIGNOFF PASS scrubbird_rast-a: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    check-own-a: PASS
    scrubbird_rast-b: SIGNOFF PASS scrubbird_rast-b: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    check-own-b: PASS
    compare-revisions: PASS

The engine's layouts are those of the first record run (its scripts did not
change), and so are its figures. Every target of the release was met but
the top level's hold cells (413 and 1,069 against release 1.1's 398 and
495). The release run of 07a1888, which commits this record, was stopped
eleven minutes in to take the fix of the next section.

.. list-table::
   :header-rows: 1

   * - second record run, at db048b6
     - engine A
     - engine B
     - block A
     - block B
   * - setup, hold (sign-off)
     - +66.9, +7.3 ps
     - +63.9, +7.4 ps
     - +96.2, +7.1 ps
     - +67.8, +7.1 ps
   * - power (sign-off)
     - 44.16 mW
     - 44.30 mW
     - 228.52 mW
     - 229.09 mW
   * - macro, sequential, combinational, clock, leakage
     - 23.50, 8.72, 7.57, 4.36, 0.66 mW
     - 23.51, 8.74, 7.59, 4.47, 0.66 mW
     - 218.52, 4.95, 1.10, 3.94, 0.85 mW
     - 219.10, 4.94, 1.12, 3.92, 0.86 mW
   * - static IR drop (sign-off)
     - 0.46%
     - 0.42%
     - 1.79%
     - 1.55%
   * - hold cells (final DEF)
     - 622
     - 748
     - 413
     - 1,069
   * - placed cells, cell area (sign-off)
     - 70,380, 10,341 um2
     - 70,483, 10,352 um2
     - 25,175, 5,240 um2
     - 26,674, 5,333 um2
   * - SLVT share (``make check-vt``)
     - 7.6%
     - 7.5%
     - 3.0%
     - 3.1%
   * - gcell edges over after global routing
     - none
     - none
     - none
     - none

Across the hierarchy (``make check-clock``, flat timing on sign-off's
parasitics at SS) the clock's insertion is 510.7 ps and its skew 55.6 ps in
A, 524.6 ps and 61.1 ps in B. Flat timing across the engines' boundary
(``make check-flat``) gives setup +210.8 ps and hold +25.7 ps in A, setup
+133.3 ps and hold +7.3 ps in B. Every chain shifts through in simulation
(1,333 registers at most in the engine, 1,396 at the top level), and the
engines' channels are 9.990 um wide at most.

Hold cells at the top level
---------------------------

In the second record run revision B's top level needed more than twice
release 1.1's hold cells, and more than the 1,000 that the README's targets
allow. Its final DEFs are byte for byte those of the trial build of
f9d4339's scripts, whose stage logs give the split: the repairs put 688
cells in at the tree, 280 at global routing and 101 in the routed ECO. In
revision A the tree's repair put in 286 for 193 ends, 131 of them link
inputs, and A's count (413) missed release 1.1's 398 by 15. The ends that
the global routing stage finds below zero are the merge stage's ``tail``
registers, captured on ``u_pixwr.g_merge[0].u_merge.u_tail_gate``'s subtree
and launched from the skid slots on their own gates' subtrees (109 ends,
worst -21.3 ps before repair).

Timed in the layout session at FF on the same database, the tail register
``tail[203]`` and the skid register that feeds it are clocked as follows
(capture late, launch early, in ps):

.. list-table::
   :header-rows: 1

   * - clock arrival
     - tree (placement estimate)
     - global routing (estimate)
     - final (OpenRCX)
   * - skid slot register ``stored[203]``, launch
     - 302.9
     - 294.8
     - 287.6
   * - merge ``tail[203]``, capture
     - 351.3
     - 368.9
     - 349.0
   * - difference
     - 48.4
     - 74.1
     - 61.4

The two branches part below ``clkbuf_11_0_0_clk``. Down to the skid's
register its branch is as fast on the routed wires as the tree estimated,
less the 0.5 to 1 ps a stage by which the tree's estimate runs slow
everywhere. The tail's branch runs through ``clknet_14_3_0_clk`` and
``clknet_15_4__f_clk``, 173 um and 119 um of M6, and from there through the
tail gate's subtree; below ``clkbuf_14_3_0_clk`` it is 9 ps slower on the
routed wires than the tree's estimate (42 against 34 ps on
``clkbuf_15_4__f_clk``'s stage alone). The same stage carried the capture
clock of ``u_bcast.middle_busy[2]`` (run record "Release 1.2: the first
record run", section "Extraction").

The tree's clock wire setting was not the cause: with the estimate of the
clock wires at M6 in place of M5 the tree stage wrote the same database, and
its log says that the router prices clock trunks by the layers on which they
will be routed. The router's estimates, though, go by the wire and layer
values alone unless an extraction rules file is named, and then foretell
extraction from it. Named at the global routing stage alone (the tree's
``set_wire_rc`` sets it aside there), the rules took that stage's hold
cells in B from 280 to 11 and the total to 915, with 203 in the ECO. Named
at the tree too, after its ``set_wire_rc``, they took the totals to 355 in B
and 318 in A. These are the trial builds of the layout stages from the
placed databases of db048b6, in a scratch checkout; the flow took the
second at 6a2b09a, and the rebuilt layouts are byte for byte the trial's.

.. list-table::
   :header-rows: 1

   * - top level
     - A, db048b6
     - A, 6a2b09a
     - B, db048b6
     - B, 6a2b09a
   * - hold cells at the tree, global routing, ECO
     - 290, 78, 45
     - 263, 4, 51
     - 684, 280, 101
     - 263, 22, 70
   * - hold cells in all
     - 413
     - 318
     - 1,069
     - 355
   * - flow's final setup, hold
     - +96.8, +7.0 ps
     - +88.7, +7.0 ps
     - +63.5, +7.1 ps
     - +86.0, +6.9 ps
   * - sign-off's clocks, slack and electrical groups: setup, hold
     - pass, +96.2, +7.1 ps
     - pass, +88.8, +7.0 ps
     - pass, +67.8, +7.1 ps
     - pass, +86.2, +7.0 ps

In A the estimates from the rules lose 7.4 ps of setup at sign-off and stay
6.8 ps above release 1.0's +82.0 ps.

The third record run
--------------------

In a clean clone of 6a2b09a beside the locked files, with an empty
``build/``, ``make signoff SIGNOFF_FLAGS=--record`` ran as the second
record run did, in 1 hour 22 minutes, and wrote ``runs/signoff.csv``, which
d9df69a commits. ``build/verdicts/summary``::

    rast_engine-a: SIGNOFF PASS rast_engine-a: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    rast_engine-b: SIGNOFF PASS rast_engine-b: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    scrubbird_rast-a: SIGNOFF PASS scrubbird_rast-a: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    check-own-a: PASS
    scrubbird_rast-b: SIGNOFF PASS scrubbird_rast-b: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    check-own-b: PASS
    compare-revisions: PASS

Its final DEFs are byte for byte those of the trial builds of 6a2b09a's
scripts in the development checkout, and the engine's those of the earlier
record runs.

.. list-table::
   :header-rows: 1

   * - third record run, at 6a2b09a
     - engine A
     - engine B
     - block A
     - block B
   * - setup, hold (sign-off)
     - +66.9, +7.3 ps
     - +63.9, +7.4 ps
     - +88.8, +7.0 ps
     - +86.2, +7.0 ps
   * - power (sign-off)
     - 44.16 mW
     - 44.30 mW
     - 228.02 mW
     - 228.66 mW
   * - macro, sequential, combinational, clock, leakage
     - 23.50, 8.72, 7.57, 4.36, 0.66 mW
     - 23.51, 8.74, 7.59, 4.47, 0.66 mW
     - 218.52, 4.96, 1.11, 3.43, 0.85 mW
     - 219.10, 4.95, 1.10, 3.51, 0.85 mW
   * - static IR drop (sign-off)
     - 0.46%
     - 0.42%
     - 1.79%
     - 1.55%
   * - hold cells (final DEF)
     - 622
     - 748
     - 318
     - 355
   * - placed cells, cell area (sign-off)
     - 70,380, 10,341 um2
     - 70,483, 10,352 um2
     - 25,880, 5,250 um2
     - 26,067, 5,264 um2
   * - SLVT share (``make check-vt``)
     - 7.6%
     - 7.5%
     - 2.6%
     - 2.9%
   * - gcell edges over after global routing
     - none
     - none
     - none
     - none

Across the hierarchy (``make check-clock``, flat timing on sign-off's
parasitics at SS) the clock's insertion is 531.0 ps and its skew 57.7 ps in
A, 529.7 ps and 82.4 ps in B (55.6 and 61.1 ps in the second record run).
Flat timing across the engines' boundary (``make check-flat``) gives setup
+167.4 ps and hold +24.6 ps in A, setup +87.0 ps and hold +14.4 ps in B.
Every chain shifts through in simulation (1,333 registers at most in the
engine, 1,396 at the top level), and the engines' channels are 9.990 um
wide at most. The top level's clock power fell by 0.5 mW in A and 0.4 mW
in B against the second record run. Its placed cells rose by 705 in A and
fell by 607 in B: the routed ECO's repair of slew and capacitance put in
809 and 1,024 buffers, against 539 and 827 in the second record run.

The release run
---------------

In a clean clone of d9df69a beside the locked files, with an empty
``build/``, ``make signoff SIGNOFF_FLAGS=--release`` built every level of
both revisions again and ran the sign-off command whole on each, one run at
a time, with the release bars, the own checks and the revision comparison.
It took 1 hour 1 minute on 15 cores. ``build/verdicts/summary``::

    rast_engine-b: SIGNOFF PASS rast_engine-b: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    rast_engine-a: SIGNOFF PASS rast_engine-a: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    scrubbird_rast-b: SIGNOFF PASS scrubbird_rast-b: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    check-own-b: PASS
    scrubbird_rast-a: SIGNOFF PASS scrubbird_rast-a: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    check-own-a: PASS
    compare-revisions: PASS

Its final DEFs equal the third record run's, and its figures equal the
record (the record check passed its 19 items at each level). The bench's
tile time ratio is 1.0476, coverage 99.02% of lines and 98.60% of branches,
and the mutants caught 27 of 30 in the engine and 29 of 30 at the top level.

In the same checkout ``make handoff`` wrote the hand-off views, and then in
each revision:

.. list-table::
   :header-rows: 1

   * - target
     - A
     - B
   * - ``make check-views``
     - fails: the block's views are pessimistic beyond the guard and its
       tolerance at 172 of 2,814 port checks, late clock to output at all
       three corners, by up to 10.91 ps (TT, ``hrdata[25]``) against 10 ps
       allowed; none is optimistic. The engine's pass (-9.52 to -1.48 ps)
     - passes (engine -9.18 to -1.69 ps, block -9.43 to -1.10 ps)
   * - ``make check-handoff-sdc``
     - passes, 4 pairs within 0.1 ps
     - passes, 4 pairs within 0.1 ps
   * - ``make check-gds``, and its negative target
     - passes (514 and 687 pin shapes with labels); the negative fails
     - passes (510 and 687); the negative fails
   * - ``make check-pins``
     - passes (514 and 687 rows)
     - passes (510 and 687 rows)
   * - ``make check-pins-release``, and its negative target
     - engine equal to release 1.1, block with the 99 allowed M9 supply
       shapes; the negative fails
     - the same; the negative fails

The failure of ``make check-views`` in revision A is on the side of
pessimism: a chip that times with these views sees the block's late clock
to output up to 10.9 ps later than flat timing does, where the guard meant
7 ps and the check allows 3 ps of modelling error beyond it. On release
1.2's layouts the view writer's error on these arcs reaches 3.9 ps in A,
and stays within 2.5 ps in B and in the engine; why A's grew was not
traced. The guard and the tolerance were left as they are, and the miss
stands in ``signoff/pending`` as a row of the project's own.

Against the release's targets
-----------------------------

.. list-table::
   :header-rows: 1

   * - target
     - release 1.2
     - met
   * - sign-off setup no lower than release 1.0's (engine +54.2 / +52.9 ps,
       block +82.0 / +41.7 ps), hold at or above 0
     - engine +66.9 / +63.9 ps, block +88.8 / +86.2 ps, hold +7.0 to +7.4 ps
     - yes
   * - hold cells at most release 1.1's (engine 696 / 984, top 398 / 495)
     - engine 622 / 748, top 318 / 355
     - yes
   * - sign-off power no higher than release 1.0's (engine 44.65, block
       230.70 / 230.92 mW), SLVT at most 35%
     - engine 44.16 / 44.30 mW, block 228.02 / 228.66 mW; SLVT 7.6% at most
     - yes
   * - top level's global routing with no overflow and no allowance
     - no gcell edge over in either revision; the stage stops on any
     - yes
   * - insertion at most 600 ps, skew at most 100 ps across the hierarchy
     - 531.0 / 57.7 ps (A), 529.7 / 82.4 ps (B)
     - yes
   * - IR drop within 1% in the engine and 2% at the top level
     - 0.46% / 0.42%, 1.79% / 1.55%
     - yes

What the release leaves open
----------------------------

``signoff/pending`` holds one row of the project's own, the miss of
``make check-views`` in revision A (section "The release run"). The clock skew across the hierarchy
in revision B rose from 61.1 to 82.4 ps with the estimates from the rules,
within the limit of 100 ps but with less room. The tree and global routing
still estimate where the ECO times on OpenRCX's parasitics, and the engine
keeps the router's estimates and extraction. The routed ECO's repair of
slew and capacitance puts in about a thousand buffers at the top level (809
in A, 1,024 in B), which the stages before it could place with less
disturbance; why so many nets first miss there was not traced. The README's "Known
weaknesses" list the rest.
