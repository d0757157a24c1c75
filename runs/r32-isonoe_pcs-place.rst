r32: top placement with the route adjustment at 0.15
====================================================

The top's settings changed (route adjustment 0.15, see r33), which reruns every stage of the top,
so the 112-chain RTL was placed again, with the same scratch input delay on ``rx*_detect`` as r31.
The placement stage itself keeps its own adjustment of 0.25, so the change does not act here; the
difference to r31 comes from a fresh global placement.

.. list-table::
   :header-rows: 1

   * - figure (SS, global-route parasitics)
     - r31
     - r32
   * - core WNS / TNS (ps)
     - -169.6 / -2,240
     - -30.0 / -270
   * - rx, tx WNS, worst lane (ps)
     - 324, 328
     - 281, 360
   * - overflow
     - 0
     - 0
   * - cells, cell area
     - 28,377, 4,112 um2
     - 28,455, 4,164 um2

The always-on reset path of r31 is gone from the list. The worst core paths now end in
``u_deskew_control/age_high_tree[*]`` from the deskew lanes' match flags
(``g_deskew[6].u_deskew_lane/match_newest`` to ``age_high_tree[40]``, -30.0 ps): a BUFx2 and an
AND4x2 on the way take 231 ps, and the last AO21x1 drives 17.5 fF at 276 ps of slew. Next is
``u_reg_bus/bus_rdata[9]`` (-22.8 ps). No clock tree was built on this placement: the top's clock
stage reads the routed lane's views, which did not exist yet.
