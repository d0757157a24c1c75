r06 and r07: top placement timing
=================================

Both runs use the same global placement as r05 (working-tree RTL, check_setup gate bypassed as
noted there) and the SS corner with the SDC's 5% derates and 3% setup uncertainty.

r06: repair on placement parasitics only
----------------------------------------

After repair_timing on placement parasitics the core clock met timing (worst +5 ps). On the
global routes the worst path lost 180 ps:

::

   stage route
   wns_core -174.5
   tns_core -7940.9

   u_wake_sequencer/rx_run$_SDFF_PN0_/QN        125.8  125.8
   place5107/Y (BUFx5_ASAP7_75t_L)              145.3  361.4
   g_deskew[5].u_deskew_lane/_1013_/Y (AND3x1)  219.8  741.4   slew 340.8
   g_deskew[5].u_deskew_lane/newest_type[1]$_DFFE_PP_/D   1056.4  slack -174.5

One flop drove ``rx_run`` from the middle of the die to all eight deskew lanes, 250 um either
way, and the routed wires on M2 and M3 are far more resistive than the placement estimate, so
slews reached 340 ps. The RTL now registers ``rx_run`` in each deskew lane. In the flow, the
placement stage repairs design rules and setup a second time on the global routes (incremental
global routing, then detailed placement).

r07: second repair on global-route parasitics
---------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (ps, SS)
     - r06
     - r07
   * - core WNS
     - -174.5
     - -95.8
   * - core TNS
     - -7,941
     - -1,062
   * - rx, tx, mgmt WNS
     - 687, 1,071, 5,524
     - 687, 1,071, 5,538
   * - global-route overflow
     - 0
     - 0
   * - cells
     - 28,703
     - 28,819

The worst core path left is inside the deskew control: from ``g_deskew[2].u_deskew_lane/
match_newest`` through 27 cells, all SLVT, to ``u_deskew_control/age_high[1]``, 985 ps against
889 ps. It needs a pipeline stage in the RTL, and is listed for the RTL owner. The r07 stage took
10.5 minutes on 4 threads.
