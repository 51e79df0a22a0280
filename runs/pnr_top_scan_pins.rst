Top-level scan pins over the engines
====================================

The first placement of the top level (run pnr-01, revision a) put every
north pin, AHB-Lite and scan alike, over the hub between x = 2 um and the
west edge of revision b's engines. The engine chains then ran from each
engine's pin edge at the horizontal channel to the north-west corner, up to
about 500 um, and their scan_out paths, which the func constraints time at
40% of the period, failed first:

.. code-block:: text

   slack_ps  depth  startpoint              endpoint
   -156.5    7      u_engine1/scan_out[0]   scan_out[6]
   -143.8    6      u_engine1/scan_out[1]   scan_out[7]
   -142.3    7      u_engine3/scan_out[0]   scan_out[18]
   -124.3    7      u_pixwr.g_skid[3]...    scan_out[29]

The north engines reach the north edge, so a pin above them can only be on
M7. The floorplan now places the scan pin pairs of each engine column over
that column on M7, with the top level's own clk chains spread among them,
clear of the M7 straps; the AHB-Lite pins, scan_en and the hclk chain stay
over the hub on M5. Chains are cut into strips by x and given to the pin
pairs in x order, so every chain ends below its pin. The positions are those
of revision a in both revisions and lie over the engines in both.

.. list-table::
   :header-rows: 1

   * - run
     - worst path
     - WNS (ps)
   * - pnr-01, scan pins over the hub
     - u_engine1/scan_out[0] to scan_out[6]
     - -156.5
   * - pnr-04, scan pins over the engines
     - no scan path among the 3,000 worst
     - -276.1 (reset, see the strip regions record)
