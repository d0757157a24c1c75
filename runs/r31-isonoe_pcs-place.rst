r31: top placement of the 112-chain RTL
=======================================

The top was synthesized again from the RTL with twelve scan chains a lane (112 at the die) and
placed on the stitched lane's placed views. The zero input delays on the lane resets and the
stitched lane's scan arcs cleared 96 of the 104 endpoints that had stopped the global placement
gate. Eight remained:

::

   Warning: There are 8 unconstrained endpoints.
     u_wake_sequencer/g_sync[0].u_detect/stage1$_DFF_P_/D
     ...
   [ERROR FLW-0004] the placed design is not ready:

``rxN_detect`` has its one-period bound but no clocked arrival. The run went on with one scratch
line added to the constraints, ``set_input_delay 0 -clock core [get_ports rx*_detect]``, which is
not committed yet, so this run does not rebuild from the repository alone.

.. list-table::
   :header-rows: 1

   * - figure (SS, global-route parasitics)
     - r10
     - r31
   * - core WNS / TNS (ps)
     - -23.2 / -59.8
     - -169.6 / -2,240
   * - rx, tx WNS, worst lane (ps)
     - 680, 1,032
     - 324, 328
   * - overflow
     - 0
     - 0
   * - cells, cell area
     - 28,162, 4,072 um2
     - 28,377, 4,112 um2

The worst core paths now run from the always-on reset flop ``u_core_reset_tree/always_on_reset_n``
into ``u_wake_sequencer/gate_request[6]``, ``gate_request[7]`` and ``lane_lag[1][*]``, whose flops
the placer put over lanes 6 and 7. A NAND3x1 on the way drives 23 fF at 282 ps of slew and a NOR2x1
takes 232 ps; repair left both. Next come ``u_deskew_control/age_high[*]`` (-43 ps) and
``u_reg_bus/bus_rdata[9]`` (-39 ps). The marker-count path of r10 is not among the worst. Clock
trees and hold were not built here.
