r62: r61's ECO database routed again without the trunk spacing raise
=====================================================================

r62 took r61's ECO database (the ECO of commit a064922 on r52's routed top) and ran the detailed
route of commit 53a0586, which leaves the trunk rule at its own 0.064 um spacing, then the trim of
commit 9ed3941, finish, GDS and views (ten threads, the stage runner of r61).

.. list-table::
   :header-rows: 1

   * - figure
     - r61
     - r62
   * - ECO detailed route: markers, minutes
     - 0, 45
     - 0, 36
   * - routed after the ECO: core, rx, hold
     - -30.3 ps, -23.4 ps, -21.3 ps
     - -29.0 ps, -7.7 ps, -21.2 ps
   * - after the trim (flow): core, rx, hold
     - +3.3 ps, +5.4 ps, +2.0 ps
     - +2.3 ps, +6.4 ps, +2.1 ps
   * - open nets (sign-off routing, lvs, parasitics)
     - core_trunk_east_net
     - none
   * - spacing markers beside trunk and spine wires
     - 371 M6, 28 M7
     - 400 M6, 28 M7

The full sign-off run (``-j 8 --record``) ended SIGNOFF FAIL on one item: hold at FF, -1.752 ps on
``fec_tx_data[190]`` into ``u_tx_distribution/north_data[190]``, in both modes. Every other check
passed (parasitics, lvs, clocks with slew at most 54 ps, drc, ir, electrical but for the port-buffer
item, bench, coverage, mutants, gatesim, power, crossings) or failed only on a pending row
(routing, the port-buffer item, sdc, the outline goal).

Cause of the hold miss: the north inputs' delays count from a register that the constraints choose
near the mean core arrival when they are read. The trim's session (SS and FF loaded) counted them at
FF from ``u_tx_distribution/lane_tx_data[100]`` at 325.4 ps, the sign-off (SS, TT and FF) from
``g_deskew[2].u_deskew_lane/age_previous[2]`` at 311.2 ps, so the flow read that path about 14 ps
better than the sign-off and the trim left it alone. The trim's clock swaps had moved the mean by
0.9 ps at FF only. r63 holds input-port paths to 16 ps more hold in the trim.
