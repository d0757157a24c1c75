r53: the ECO keeps the trunk's routed wires
===========================================

r53 reran the top's ECO stage on r52's routed database (a copy, four threads), with one change: in
the ECO's full reroute the trunk's wide-rule nets (``trunk_wide``, 24 nets: the trunk and the three
spines) keep the route stage's detailed wires, and every other signal net is routed again from its
guide as before. On r52 the reroute of those nets had left ``core_trunk_east_net`` and
``core_trunk_lanes45_net`` open in the final database and put M6 notches at the trunk buffers.

The repair itself was unchanged (43 slew buffers, 2,384 hold buffers, 45,220 nets routed again in
place of 45,244). A bare check of the router's rules over the trunk row and the north strip, with
the non-default rules taken off the nets as the sign-off's routing check reads them:

.. list-table::
   :header-rows: 1

   * - database
     - M6 and M7 markers on trunk and spine nets
     - router's markers after its last iteration
     - flow extraction after the ECO
   * - r52, ECO
     - 11 (4 Min Width, 6 Rect Only, 1 end-of-line keep-out, at the lanes 0-1 and 4-5 trunk buffers)
     - 1
     - setup -54.8 ps, hold -0.5 ps
   * - r53, ECO
     - 0
     - 0
     - setup -63.9 ps, hold -1.8 ps

The ECO's detailed route took 19,101 markers to 0 in 15 iterations (r52: 19,522 to 1 in 20).

The trim stage on r53 repaired 90 cells and 176 nets, and its incremental detailed route stopped in
its first iteration on a pin that it had not touched::

   [ERROR DRT-1231] Pin u_reg_bus/cfg_addr\[2\]$_DFFE_PP_/SE does not have access point

This is the stop that made the ECO route every net again (r44). r53 has no final database, no
sign-off run and no trunk arrival report. Not run: the sign-off's routing, parasitics and lvs
checks on an r53 final database, which would show whether the two opens of r52 are gone.

The trim's detailed route was then run again on the same database with a retry: on DRT-1231 the
session took the named pin's net off its wires and routed again. Each run stopped on another
register's pin, all of them ``SDFHx1_ASAP7_75t_L``::

   attempt 1: u_reg_bus/cfg_addr\[2\]$_DFFE_PP_/SE has no access point, net net1144 is routed again
   attempt 2: u_tx_distribution/north_data\[718\]$_DFF_P_/SE has no access point, net net985 is routed again
   attempt 3: u_lane_stage6/cfg_rdata\[8\]$_DFF_P_/SE has no access point, net net1089 is routed again
   attempt 4: u_north_rx/fec_rx_data\[417\]$_DFF_P_/SI has no access point, net u_codeword_check/g_column\[3\].u_column/_0064_ is routed again

The fifth run was stopped in its second iteration, 1 hour 54 minutes after the first had started,
once r54 had taken the same ECO further. The retry now takes the wires off every net on that pin of
every cell of the same master (r54: 237 nets on the SE pins of ``SDFHx1_ASAP7_75t_L``).
