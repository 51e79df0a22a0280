Taps in short rows beside macros
================================

The stock tap step leaves row pieces under 14 um beside macros without taps,
so the floorplan adds taps of its own wherever a point of a row lies over
27 um (3 um inside the kit's 30 um) from a tap serving each of its two wells.
A tap serves both wells of its row, and each well is shared with the next row.

The first version counted any tap at the same height, also one on the far
side of a macro. sign-off's early run on the placed top level of revision a
then failed:

.. code-block:: text

   FAIL  placement    1 of 2 items passed, 14 s
         fail taps: 790 cells lie over 30 um from a tap: _20891_ at (74.439, 151.74), ...

Those cells stood in the 7.3 um piece between the east parameter-buffer
column and the tile-list macro, whose nearest tap lay 25.7 um away, across the
column. A macro cuts the wells, so the fill now counts only taps over the same
stretch of row. It then added 3,147 taps to the top level instead of 2,817,
and the early run passed:

.. code-block:: text

   PASS  placement    2 of 2 items passed, 14 s
         note: only taps were judged, by the rows and by the 24041 of 24041 cells that lie on one
   PASS  constrained  19 of 19 items passed, 150 s
   PASS  exceptions   3 of 3 items passed, 150 s
   PASS  sdc          21 of 21 items passed, 151 s
   SIGNOFF PARTIAL scrubbird_rast-a (not signed off): 5 passed
