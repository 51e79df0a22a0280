Pixel writer regions in the south strip
=======================================

With no placement guidance (run pnr-01) the skids of the north engines sat at
the horizontal channel, next to their engines' drain pins, and their merge
stage in the south strip, so the skid-to-merge paths crossed a south engine,
where no buffer can be placed:

.. code-block:: text

   slack_ps  depth  startpoint                         endpoint
   -150.1    21     u_pixwr.g_skid[2].u_skid.fill[0]   u_pixwr.g_merge[0].u_merge.g_slot[1].stored[13]

The floorplan now fences the pixel writer into the south strip: the skids of
engines 0 and 2 and the first merge stage under engine 0, those of engines 1
and 3 under engine 1, and the rest (final merge and output stage) in 50 um at
the foot of the vertical channel, among the px_* pins. The drain beats cross
the south engines on M7 from register to register.

Two faults of the script showed on the way:

* Run pnr-02 (-3,214.9 ps). The patterns reached no register because list
  parsing took the backslashes out of ``g_skid\[0\]``, so all 5,923 registers
  fell into the 50 um middle region. The patterns are now written with doubled
  backslashes.
* Run pnr-03 (-1,531.3 ps, 40 cells deep). The scan swap replaces every
  register by a new instance, which lost its group, and the netlist names
  registers only, so the multiplexers between skid and merge were placed far
  from both. The swap now keeps each register's group, and each region also
  takes the fan-in logic of its registers back to the next register or port.

.. list-table::
   :header-rows: 1

   * - run
     - regions
     - WNS (ps)
     - TNS (ps)
   * - pnr-01
     - none
     - -156.5
     - -7,755.8
   * - pnr-02
     - all in the middle region
     - -3,214.9
     - -44,015.7
   * - pnr-03
     - registers only, logic free
     - -1,531.3
     - -342,122.7
   * - pnr-04
     - registers and their fan-in logic
     - -276.1
     - -15,592.7

In pnr-04 no pixel writer path is among the worst. The core reset from
u_reset_sync.q to all four engines' rst_n pins and to the hub's registers
(-276.1 ps, 12 cells deep) is what remains, see the first placement record.
