Hand-off views: the optimistic px_ready setup and the guard
===========================================================

In release 1.0 the block's slow view of revision A gave ``px_ready`` a setup
slack 2.80 ps larger than flat timing of the routed block, and the check
(then two-sided at 3 ps) passed on it. The analysis below was run on copies
of the release layouts, with the views written again by an unchanged
``flow/top/timing_model.tcl``. They came out the same to the byte as the
release's.

Cause
-----

The flat path starts at ``px_ready`` and reaches
``u_pixwr.g_merge[1].u_merge.count[0]`` in 334.02 ps. It passes a full adder
from ``CI`` to ``CON`` (37.4 ps) and from ``CON`` to ``SN`` (26.0 ps). The
view checks the same port against one setup arc, -73.35 ps at a clock slew of
34.5 ps and a data slew of 11.1 ps. The session that writes the view was
given those slews and timed the port again. Its worst path gave a setup of
-71.38 ps. With the ``CON`` to ``SN`` arcs of all 64 full adders disabled it
gave -73.54 ps, and its worst path then ended at ``count[1]``. At the table's
grid points the table equals that second figure to 0.02 ps. Disabling those
arcs before the view is written leaves the view the same to the byte, while
disabling one adder's arcs from ``CI`` moves ``px_ready``'s setup by 9.9 ps.
The view writer therefore does not follow an arc from one output of a cell
to another, and the view misses every path through a full adder's carry
output into its sum.

The rest of the difference comes from the clock pin. In both sessions a
BUFx4 drives ``clk``. In the view it drives the pin's lumped 9.05 fF and takes
13.38 ps. Flat, it drives the routed net, whose resistance shields part of
that capacitance, and takes 12.09 ps. The lumped pin also gives a port slew of
34.5 ps against 36.9 ps, at which the view's clock latency is 0.46 ps shorter.

.. list-table::
   :header-rows: 1

   * - part of the difference at ``px_ready``, SS, revision A
     - ps
   * - clock pin driven as a lumped capacitance
     - +1.29
   * - clock latency at the lower port slew
     - -0.46
   * - carry-to-sum arc left out
     - +2.16
   * - interpolation in the setup table
     - -0.19
   * - total, view slack less flat slack
     - +2.80

In revision A the clock pin's delay is 1.3 to 1.4 ps longer in the block's
views and 1.7 to 2.2 ps in the engine's, so the setup constraints and the
early clock-to-output times of both levels were optimistic, by up to 1.23 ps
(the engine's ``drn_data[111]`` at FF) where no full adder was involved. Hold
constraints and late clock-to-output times came out pessimistic, by up to
2.08 ps, except for at most +0.16 ps at a hold and +0.09 ps at a late output
in revision B. On an earlier layout of revision A (routed at 78cb4aa) the
table of ``px_ready`` was 5.3 ps short of the writing session's own setup on
a path through the same arc, and the view was 5.96 ps optimistic.

Fix
---

The writer takes neither a clock source latency nor a derate into its delay
arcs. A source latency of 1 ps left the view unchanged, and a derate moved
only its constraint tables. So no setting of the session that writes the
view can fix the missing arc or the lumped pin, and the margin is put into
the written tables instead. ``flow/view_guard.py`` moves setup constraints
and late clock-to-output times by 7 ps and hold constraints and early
clock-to-output times by 3 ps, each towards pessimism, as ``make handoff``
copies a view into ``build/handoff/``. The 7 ps cover the 5.96 ps of the
earlier layout. The 3 ps cover the clock pin's 1.23 ps. The missing arc takes away
the longer of two routes through an adder, which only the setup side uses. The delay arcs take the derate of the
session that reads them, so the early guard reads 2.85 ps and the late one
7.35 ps at 5%. The views that the flow reads, the engine's among them, are
left as written, so the block's layout does not change.

``make check-views`` now fails on any optimistic port check, and on
pessimism beyond the side's guard and 3 ps. ``make check-views-negative``
shifts the block's slow view once towards optimism (setup constraints and
clock-to-output times smaller by a tenth of each value) and once towards
pessimism (setup and hold constraints larger by a tenth), and requires the
check to fail on each.

Results
-------

``make handoff-files``, then ``make check-views`` and ``make
check-views-negative``, for ``REV=a`` and ``REV=b``, on the release layouts
at bed4ed0. The table gives the view's slack less the flat slack over all
port checks at SS and FF, with a positive figure where the view is
optimistic.

.. list-table::
   :header-rows: 1

   * - level
     - release 1.0 views (ps)
     - guarded views (ps)
     - result
   * - engine, A
     - -1.92 to +1.23
     - -9.27 to -1.62
     - pass
   * - engine, B
     - -1.25 to +0.61
     - -8.60 to -2.24
     - pass
   * - block, A
     - -1.83 to +2.80
     - -9.18 to -2.18
     - pass
   * - block, B
     - -2.08 to +1.21
     - -9.43 to -1.68
     - pass

::

    PASS views timing: 1876 port checks at SS, FF, view - flat from -9.18 ps (FF max px_data[248]) to -2.18 ps (SS min px_data[7]); optimism allowed 0 ps, pessimism 3 ps beyond the guard of 7 ps for setup and 3 ps for hold
    FAIL views timing: 469 port checks optimistic beyond the margin, 312 pessimistic beyond the guard and tolerance, 0 not compared; 938 port checks at SS, view - flat from -58.69 ps (SS min px_valid) to +57.87 ps (SS max px_valid); optimism allowed 0 ps, pessimism 3 ps beyond the guard of 7 ps for setup and 3 ps for hold
    FAIL views timing: 0 port checks optimistic beyond the margin, 295 pessimistic beyond the guard and tolerance, 0 not compared; 938 port checks at SS, view - flat from -45.38 ps (SS max haddr[10]) to -2.18 ps (SS min px_data[7]); optimism allowed 0 ps, pessimism 3 ps beyond the guard of 7 ps for setup and 3 ps for hold

The first line is revision A's block, the other two the negative target's
optimistic and pessimistic views of it. ``px_ready``'s setup now reads -4.20
ps at SS in revision A. The TT views carry the same guard and are not
compared with flat timing. No layout was built again and the sign-off
command was not run, since no file that it reads changed.
