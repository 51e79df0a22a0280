Surviving mutants 20 and 91
===========================

The top level's mutant check (``signoff run signoff/scrubbird_rast.toml
--only mutants``, 672 s, at ffa3e6b) passed with two survivors of its draw,
which its own proof, with instances cut out, had not shown equivalent::

    note: survivor 20 (all): rtl/rast_bcast.sv:29: bit 2 of a constant inverted in 'if (rst) begin',
          in the logic of u_bcast.out_valid (Yosys's $mux, pin B, bit 2 of 4)
    note: survivor 91 (control): rtl/eng_drain.sv:140: bit 1 of 'queue_y[push_index[0]] <= tile_end_y'
          stuck at 1 as the condition of 'queue_y[push_index[0]] <= tile_end_y', in the logic of
          u_engine3.drain.queue_y (Yosys's $bwmux, pin S, bit 8 of 14)

Both are now proved equivalent at the ports of the smallest unit that hides
them, without bound, by ``make prove-survivors``.

Mutants
-------

.. list-table::
   :header-rows: 1

   * - mutant
     - change in the report
     - edit of the frozen RTL
   * - 20
     - ``rtl/rast_bcast.sv:29``, reset value of ``out_valid``, bit 2 inverted
     - line 31 reads ``out_valid <= 4'b0100;``
   * - 91
     - ``rtl/eng_drain.sv:140``, write select of ``queue_y[1][1]`` stuck at 1
     - line 140 also writes ``queue_y[1][1] <= tile_end_y[1];`` at every push

``checks/formal/mutations.tsv`` holds both changes, and ``mutate.py`` writes
the edited copy into ``build/formal/NAME/mutant`` at run time.
``same_change.tcl`` then applies the report's change to the module's own
netlist (the cell that the report names, found by type, source line and
register) and proves the edited copy equivalent to it (322 and 2,802 matched
signals), so that the proof is about the reported mutant and no other.

Harness
-------

``checks/formal/proof.tcl`` elaborates the unit twice, from the frozen RTL
and with the edited copy, and builds a miter of the two. The submodules named
for the unit are cut out and their pins become ports of the unit, so the
miter compares everything they receive and feeds both sides the same
outputs.
Registers behind a clock gate take the gate's enable as a load enable on
``clk``, which is what the latched gate does, so the proof runs on one clock.
Both sides start from the same all-zero state, as in the sign-off's own
proofs. ABC merges the registers that both sides share (signal
correspondence) and proves the rest with PDR. Only its ``Property proved``
passes. A counterexample, a time-out after an hour or any other end fails.
The proofs are complete, not bounded.

Mutant 20 is proved on ``survivor_20_unit``, which holds the broadcast and
engine 2, with the engine's coverage unit, window, crossbar, lanes and drain
cut out. Two registers repeat the top level's reset stage, where
``bcast_rst`` and ``engine_rst_n`` are loaded from ``channel_rst`` in one
process (``scrubbird_rast``, core reset tree). ``make prove-reset-stage``
proves on the top level itself, with every submodule cut out, that
``engine_rst_n`` is the inverse of ``bcast_rst`` from the first edge on. The
mutant raises engine 2's valid in the cycle after ``bcast_rst`` was high, and
the engine's own ``rst`` register is ``bcast_rst`` one cycle late, so the
beat register is still held clear. The record registers behind the link gate
do load another record, but the record queue takes a beat only with its
valid.

Mutant 91 is proved on ``survivor_91_unit``, which holds one engine with its
record queue, coverage unit, window, crossbar and lanes cut out. At the
drain's own ports the mutant shows on ``drn_addr`` while the drain is idle,
but the engine's output register loads ``drn_addr`` only with a beat. The bit
is rewritten only by a push into entry 0, when entry 1 holds no tile, and a
later push into entry 1 rewrites it whole. If a drained tile first shifts it
into entry 0, no tile waits, and nothing is sent from entry 0 before the next
push overwrites it.

Assumptions
-----------

Both units hold ``scan_en`` low, as the functional mode and the mutant check
do. The drain's guarantees are in ``drain_queue_limit.sv``, bound to the
drain of the original side only:

.. list-table::
   :header-rows: 1

   * - guarantee
     - why the engine keeps it
     - evidence
   * - at most two tiles wait (a tile end reaches the drain only while
       fewer than two wait, or as the oldest leaves)
     - the engine claims a half only after its drain, and ``eng_drain``
       asserts it
     - holds in all 12 bench runs, in all four engines (``make
       check-drain-guarantees``)
   * - a lane ends only a tile that the drain has queued
     - a lane's end comes out of its stage 14, fed from a window slot that
       holds the end item only after the window took it
     - the same 12 bench runs
   * - counter relations (each queued tile is owed by a lane, pending or
       rendered, at most two are queued, and an active drain has a rendered
       tile)
     - they follow from the two above
     - ``make prove-lemmas-91`` proves them on the original engine, then the
       equivalence proof takes them as given

Neither guarantee is proved formally on the whole engine. They rest on the
bench runs and on the RTL's structure.

Results
-------

.. list-table::
   :header-rows: 1

   * - target
     - result
     - latches after merging
     - prover time
   * - ``prove-reset-stage``
     - proved
     - (PDR alone)
     - 0.03 s
   * - ``prove-lemmas-91``
     - proved
     - 41
     - 20.9 s
   * - ``prove-mutant-20``
     - proved
     - 2,328
     - 42.5 s
   * - ``prove-mutant-91``
     - proved
     - 47
     - 121.5 s

``make -j2 prove-survivors`` took 2 minutes 41 seconds at 55926ce, and
``make check-drain-guarantees`` passed all 12 bench runs in 16 s. The tail of
the proof of mutant 91::

    build/formal/91/proof         : i/o = 3862/    3  lat =   47  and =    348  lev = 14
    Invariant F[64] : 551 clauses with 0 flops (out of 47) (cex = 0, ave = 40.89)
    Verification of invariant with 551 clauses was successful.  Time =     0.02 sec
    Property proved.  Time =   121.47 sec
    PASS mutant 91: equivalent at the ports of survivor_91_unit

PDR's time varies from run to run. The same proof took 110.7 s in the run
before, and 5 s with an earlier form of the drain's checker. A fresh clone of
e975656 gave the same verdicts in 2 minutes 25 seconds (106.4 s for mutant
91), and the negative target passed there too.

Negative runs
-------------

``make -j2 prove-survivors-negative`` runs the same harnesses on changes that
the ports must see, and passes only when each one fails (29 s):

.. list-table::
   :header-rows: 1

   * - run
     - bad input
     - result
   * - ``refute-mutant-20-reset-middle``
     - reset value of the middle stage's valid for engine 2 set (line 30)
     - counterexample in frame 3
   * - ``reset-stage-negative``
     - top level whose engines take ``core_rst``, a stage early (line 71)
     - counterexample in frame 1
   * - ``refute-mutant-91-entry-0``
     - the same stuck select on ``queue_y[0][1]``, the tile being drained
     - counterexample in frame 8
   * - ``lemmas-negative``
     - drain that keeps a drained tile in its rendered count (line 118)
     - counterexample in frame 115
   * - ``same-change-negative``
     - edit of line 30 checked against the report's change of ``out_valid``
     - 2 signals unproven
   * - ``check-drain-guarantees-negative``
     - bench run ``split`` on the drain of line 118
     - ``drain guarantee: the drain's counters lost their relation``

Earlier attempts
----------------

The first harnesses kept the latched clock gates and let the prover toggle
the clock. Mutant 20 then proved in 8 minutes, and PDR alone on mutant 91
had not finished after 18 minutes. With the gates' enables on one clock and
signal correspondence, 47 latches of 1,837 were left, but PDR and
interpolation on those had not converged after a few minutes. The counter
relations, proved first and then assumed, settled it.

Not covered
-----------

The proofs start from zeros, not from every power-up state, and cover the
functional mode only. The cut submodules are taken as arbitrary logic, which
covers more than the design does. The clock gate is the harness's own
behavioural model (``icg_model.sv``), latched like the bench's. The proofs
ran at ``LANES`` = 4, as built.
