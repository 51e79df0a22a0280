Surviving mutants of the engine's draw
======================================

The mutant check of the engine (``signoff run signoff/rast_engine.toml
--only mutants``) passed its bars at 65006b6 but left seven mutants of its
draw alive. Each was run in the sign-off's own mutant netlist, which selects
one mutant of ``u_engine0`` by ``+signoff_mutant=N``, built with the bench
of this change and run from the repository root.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - outcome
   * - 0
     - ``eng_lane`` line 79, lane 2: the saturated horizontal term is 15871
       instead of 16383
     - proved to change no port (``make prove-engine-mutant-0``, part of ``make prove-survivors``)
   * - 5
     - ``eng_xbar`` line 72, lane 0: a jump of four entries lands on five
       (or three) when the pointer is even (or odd)
     - caught by the new ``skips`` case
   * - 16
     - ``eng_cov_row`` line 166, row unit 0: root bit 2 held at 1 after its
       digit is chosen
     - survives, timing only
   * - 29
     - ``eng_lane`` line 490, lane 2: stage 12 no longer holds its window
       slot
     - survives, timing only
   * - 91
     - ``eng_xbar`` line 58, lane 3: ``filled[1]`` held at 0
     - survives, timing only
   * - 95
     - ``eng_xbar`` line 60, lane 3: ``eligible[1]`` held at 1 in ``stop``
     - survives, timing only
   * - 104
     - ``eng_drain`` line 139: the write enable of bit 5 of
       ``queue_x[1]`` is inverted
     - caught by the new ``queued`` case

New cases
---------

``skips`` gives lane 0 a broad Gaussian and then three entries with nothing
for it before one with a pixel of lane 0, while the window is full. The
crossbar must move the pointer past all three in one step. Mutant 5 puts it
one entry too far when the pointer is even, so lane 0 never blends the
fourth entry. The broad Gaussian recurs every five entries, so both parities
of the window's head are met.

``queued`` sends 40 small tiles spread over the whole display, which render
faster than the pixel port drains them. Every engine's drain then keeps a
second tile behind the one it sends. Mutant 104 keeps bit 5 of the queued
tile's column from the previous tile, and no earlier case has a tile column
with that bit set (32 to 63 or 96 to 127).

Both cases run at the end of the bench's ``loop`` run, with no run added.

Proof for mutant 0
------------------

``checks/formal/lane_far_term.sby`` binds a small checker into ``eng_lane``
(``LANES`` = 4, lane 2) and proves by k-induction, unbounded, that an entry
whose stage-6 term is 15871 or more never blends. Its q is then at least
15374, the exponent at least 10, the falloff at most 63 and alpha at most
62/65536, below the floor of 257. The mutant only turns a saturated 16383
into 15871, so the entry is dropped at stage 9 either way. Stages 10 to 14
carry it as invalid and write nothing, which leaves the accumulator, the
drain and every port unchanged. The accumulator macro is left open, its
read data free in every cycle. The negative task lowers the bound to 8000
and must fail, and does.

Timing-only survivors
---------------------

By the reasoning below, mutants 16, 29, 91 and 95 change when things happen
but no pixel, address or count, so no bench case can tell them apart by
value. The reasoning was read from the RTL and is not backed by a run
beyond the bench runs listed under Runs.

- 16 holds a root digit at 1 after it is chosen, so the root only grows and
  the row only widens. The extra pixels lie where alpha is below the floor,
  which the lane drops.
- 29 frees a window slot while its last reader is in stage 12. The window
  takes a new item only in the next cycle, because it accepts on a count
  below four, and stage 12 has taken its color by then. The slot is freed a
  cycle early, and later events may move a cycle earlier.
- 91 and 95 make lane 3 step one entry a cycle instead of up to four. A
  lane that leaves an entry with a pixel keeps its slot busy through stage
  12, and the head slot frees one a cycle in order, so the three extra steps
  end before any slot behind it is freed. Entries arrive at most one every
  four cycles, so a lane that waits for them needs no longer jump. The
  argument leaves out an entry whose pixels in lane 3 all turned done after
  its mask was formed, which the lane leaves without issuing a pixel. No
  case was found in which they delay a port.

These four have no proof, because they do change the cycle of some internal
events, and a proof of the ports over the whole engine was not tried.

Runs
----

The mutant netlist was built with the sign-off's Verilator options and this
change's bench, and the ``loop`` run was repeated for each survivor with
``+test=loop +signoff_mutant=N``. Number 150 selects no mutant.

.. list-table::
   :header-rows: 1

   * - mutant
     - ``loop`` run
     - first failing line
   * - none (RTL and 150)
     - BENCH PASS
     -
   * - 5
     - BENCH FAIL, 4 errors
     - ``tile (column 0, row 11): 4 pixels in 4 of its 32 beats differ from
       the model``
   * - 104
     - BENCH FAIL, 20 errors and a stall
     - ``tile (column 67, row 65) is drained but not expected: not in the
       case, or drained again``
   * - 0, 16, 29, 91, 95
     - BENCH PASS
     -

The two cases add 5.3 us of simulated time to the ``loop`` run (12.3 to
17.3 us).

The proof, ``make prove-engine-mutant-0``, and its negative task, ``make engine-mutant-0-negative``:

.. code-block:: text

   [build/formal/lane-far-term] summary: successful proof by k-induction.
   [build/formal/lane-far-term] DONE (PASS, rc=0)
   [build/formal/lane-far-term-negative] summary:   failed assertion eng_lane._witness_.check_1054 at lane_far_term.sv:37.7-37.39 step 1
   [build/formal/lane-far-term-negative] DONE (FAIL, rc=0)

Sign-off items on this change, ``signoff run signoff/rast_engine.toml --only
bench,coverage`` and the same on ``signoff/scrubbird_rast.toml``:

.. code-block:: text

   rast_engine-a     PASS  bench        14 of 14 items passed, 183 s
   rast_engine-a     PASS  coverage     3 of 3 items passed, 187 s
   scrubbird_rast-a  PASS  bench        16 of 16 items passed, 197 s
   scrubbird_rast-a  PASS  coverage     3 of 3 items passed, 205 s

.. list-table::
   :header-rows: 1

   * - engine coverage
     - before (65006b6)
     - after
   * - lines
     - 98.816% (1,252 of 1,267)
     - 99.053% (1,255 of 1,267)
   * - branches
     - 98.294% (749 of 762)
     - 98.556% (751 of 762)

In the sign-off's bench the ``loop`` run took 0.74 s of CPU at 65006b6 and
0.87 s with the two cases. The engine's eleven runs took 7.1 s of wall time
together, against the limit of 40 s.

The engine's mutant check, ``signoff run signoff/rast_engine.toml --only
mutants``, on this change draws the same mutants and catches 5 and 104 in
the ``loop`` run. Mutant 0 still counts as a survivor there, because the
check's own proof did not show it equivalent.

.. list-table::
   :header-rows: 1

   * - mutant check
     - before (65006b6)
     - after
   * - all modules
     - 26 of 30 (86.7%)
     - 27 of 30 (90%)
   * - control logic
     - 17 of 20 (85%)
     - 18 of 20 (90%)
   * - survivors
     - 0, 5, 16, 29, 91, 95, 104
     - 0, 16, 29, 91, 95

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 462 s
   5,all,caught,test=loop,"rtl/eng_xbar.sv:72: bit 0 of 'pointer + 3'd4' inverted, ...
   104,control,caught,test=loop,"rtl/eng_drain.sv:139: bit 1 of 'queue_x[push_index[0]] <= tile_end_x' inverted as the cond...

The top level's mutant check was not run on this change.
