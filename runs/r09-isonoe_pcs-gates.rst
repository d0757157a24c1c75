r09 to r11: regional gates and the last top placement
====================================================

The floorplan now places the trunk's eleven regional gates as fixed cells: the gate whose output
reaches a partition's ``core_clk`` stands on the first row above that partition, at the x of its
clock pin, and the deskew, check and transmit gates stand in the channel between lanes 3 and 4.
Each gate's enable flop stands beside it.

r09: taps outside the rows
--------------------------

::

   [WARNING DPL-0004] Placed in rows check failed (4).
   [ERROR DPL-0033] detailed placement checks failed.

The four failures were taps in rows 553, 597, 620 and 642, exactly the rows that held a fixed
gate. The row cut leaves a row whole when it holds a fixed cell, so those four rows ran through
the SRAMs and their halo blockages. Fix: the floorplan cuts the rows around the macros before it
fixes any cell; the power stage's cut then finds nothing more to do.

r10: top placement
------------------

The second repair on global-route parasitics ran in incremental global routing, which stopped:

::

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (614, 313) usage=65535 limit=3400

The routes are now made afresh after the second repair. The top then reached the end of the
placement stage:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure (ps, SS)
     - r07
     - r10, first route
     - r10, final
   * - core WNS
     - -95.8
     - -104.3
     - -23.2
   * - core TNS
     - -1,062
     - -3,049
     - -60
   * - rx, tx WNS (worst lane)
     - 687, 1,071
     - 680, 1,032
     - 680, 1,032
   * - overflow
     - 0
     - 0
     - 0

r10 used the RTL of c0470b6, in which each deskew lane registers ``rx_run``; the deskew
control's age path of r07 no longer leads. The worst core path now carries lane 0's marker count,
the pairing reference, from ``g_deskew[0].u_deskew_lane/newest_count[1]`` through four repeaters
across the die to ``g_deskew[6].u_deskew_lane/release_newest`` (905 ps against 882 ps); the
repeaters alone take 430 ps. The check_setup gate of the global placement stage was still
bypassed for the top, as in r03.

r11 repeated the lane's placement with the fresh route (core +72.7 ps, rx +388.7 ps,
tx +251.6 ps, no overflow).
