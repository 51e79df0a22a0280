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

Unit checks
-----------

The specification states no bound at the ports that these four could break,
so no new case was written for them. The only rate that it states,
256N/LANES cycles a tile, is for fully covered tiles, in which every
Gaussian is eligible for every lane, so the crossbar never skips. The wider
rows of 16 add only pixels below the alpha floor. For 91 and 95 to delay a
tile, lane 3 must be its only busiest lane and find its next Gaussian
already in the window, which takes more than about 22 of its pixels per
Gaussian while the head slot is refilled. The two entries that the window
leaves between them then cost at most 2 cycles in 22, about 9%. This was
reasoned, not run, and no case of that shape was built, because the
specification states its limit of 1.10 only for fully covered tiles and a
bound for such a case would have to be tighter than any that it states. In
the ``loop`` run, the ``skips`` case drained in 2,405 cycles with mutant 91
and without it (simulator runs of scratch copies).

The four are therefore answered by checks of the units' own rules, in
``tb/engine_checks.sv``, which binds one checker into each of three engine
modules. A checker that fails calls the bench's own error count, so the run
ends with BENCH FAIL.

.. list-table::
   :header-rows: 1

   * - checker, bound into
     - rule, from the specification
     - mutants
   * - ``check_row_root``, ``eng_cov_row``
     - while the row is live, its root is the exact integer square root of
       the value that the unit took one cycle before ("Coverage")
     - 16
   * - ``check_lane_slots``, ``eng_lane``
     - a blend in stage 1, 3, 7 or 12, the stages that read the payload,
       keeps its window slot busy ("Window and crossbar")
     - 29
   * - ``check_xbar_skip``, ``eng_xbar``
     - a lane that leaves the entry at its pointer lands on the first of the
       next three entries that is eligible for it or not yet filled, else
       four entries on, and its pointer holds while it stays ("Window and
       crossbar")
     - 91, 95

The sign-off's design check fails a bench that binds into the design
(``bench/inside``), so the checks stay out of the bench's file list. ``make
check-units`` runs every run of the bench in the simulator with the checks
bound, and ``make check-units-negative`` plants each of the four mutants in
a copy of the RTL (``tests/cases/engine_mutant_N.patch``) and requires its
run to fail with the checker's message. Both run in CI, and in ``make
check-own`` and ``make check-own-negative``.

The checks could not reach the sign-off's mutant check anyway. It simulates
the mutants in one flat module of the engine, whose internal nets carry no
names and in which no engine unit is instantiated. Only the ports, the
accumulator macros and the clock gates keep their names there. With the
checks in the bench's file list (42675a5), the sign-off's bench passed on
both levels, and its mutant check still counted 16, 29, 91 and 95 as
survivors, with no checker in the mutant bench's model.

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

The top level's mutant check was not run on that change.

Runs of the unit checks
-----------------------

Each mutant was first planted by hand in a scratch copy of the RTL, outside
the repository, and the bench with the checks was built with the sign-off's
Verilator options and run on all twelve runs. Since the module is shared,
every engine carries the mutant there. The real RTL passed every run.

.. list-table::
   :header-rows: 1

   * - mutant
     - runs that fail
     - first failing line of the ``loop`` run
   * - none
     - 0 of 12
     -
   * - 16
     - 12 of 12
     - ``rows[0].row_unit.row_root_check.exact_root: root 180 is not the
       integer square root of 31165``
   * - 29
     - 12 of 12
     - ``lanes[2].lane_unit.lane_slot_check.unnamedblk1.held: stage 12 reads
       slot 0, which the lane does not hold``
   * - 91, 95
     - 10 of 12 (``workload`` and ``ready`` cover whole tiles and pass)
     - ``xbar.xbar_skip_check.lanes[3].lands: lane 3 left entry 4 for 5,
       not 6``

``make check-units`` passed all twelve runs in 51 s of wall time at four
threads, and ``make check-units-negative`` gave:

.. code-block:: text

   PASS units negative 16: ERROR 615.308 ns: scrubbird_rast_tb.dut.u_engine0.coverage.rows[0].row_unit.row_root_check.exact_root: root 175 is not the integer square root of 29406
   PASS units negative 29: ERROR 689.805 ns: scrubbird_rast_tb.dut.u_engine0.lanes[2].lane_unit.lane_slot_check.held: stage 12 reads slot 0, which the lane does not hold
   PASS units negative 91: ERROR 2205.206 ns: scrubbird_rast_tb.dut.u_engine1.xbar.xbar_skip_check.lanes[3].lands: lane 3 left entry 3 for 4, not 5
   PASS units negative 95: ERROR 2205.206 ns: scrubbird_rast_tb.dut.u_engine1.xbar.xbar_skip_check.lanes[3].lands: lane 3 left entry 3 for 4, not 5

With the checks in the bench's file list (42675a5), the sign-off's items
were:

.. code-block:: text

   rast_engine-a     PASS  bench        14 of 14 items passed, 158 s
   rast_engine-a     PASS  coverage     3 of 3 items passed, 162 s
   scrubbird_rast-a  PASS  bench        16 of 16 items passed, 163 s
   scrubbird_rast-a  PASS  coverage     3 of 3 items passed, 172 s
   rast_engine-a     FAIL  design       13 of 14 items passed, 11 s
           fail bench/inside: 3 places where the bench reaches inside the design: tb/engine_checks.sv:112 bind eng_cov_row, ...
   rast_engine-a     PASS  mutants      2 of 2 items passed, 407 s
           note: survivor 16 (all): rtl/eng_cov_row.sv:166: coverage.rows[0].row_unit.root[2] stuck at 1

The bound checks cost the sign-off's bench little. Its eleven engine runs,
repeated three times in turn with and without them, took a median 7.12 s
of CPU against 7.06 s.

On c13f790, with the checks out of the bench's list and the bench as it was,
the sign-off's items were:

.. code-block:: text

   rast_engine-a     PASS  lock, design
   rast_engine-a     PASS  bench        14 of 14 items passed, 179 s
   rast_engine-a     PASS  coverage     3 of 3 items passed, 182 s
   scrubbird_rast-a  PASS  lock, design
   scrubbird_rast-a  PASS  bench        16 of 16 items passed, 175 s
   scrubbird_rast-a  PASS  coverage     3 of 3 items passed, 182 s
   rast_engine-a     PASS  mutants      2 of 2 items passed, 476 s
           90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
           90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

Coverage is unchanged, 99.053% of lines and 98.556% of branches in the
engine. The engine's draw still leaves 0, 16, 29, 91 and 95 alive.

The top level's mutant check on c13f790 passed in 660 s, catching 29 of 30
and 19 of 20, with its known survivors 20 and 91 of its own draw.
