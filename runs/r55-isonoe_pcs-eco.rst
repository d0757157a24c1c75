r55: the SRAM repeater one tree level up, no trim
=================================================

r55 ran the ECO of r54 once more on a copy of r52's routed top (six threads), with the repeater of
the late SRAM leaf buffers fed from the net one level up the deskew tree (commit 1cf4d53). Its trim
stopped like r54's (DRT-1231 at ``g_deskew[2].u_deskew_lane/newest_address[3]`` SE, then the
reroute from the guides, stopped by hand in its second iteration once r54's had kept 952 markers).
With the trim off (``trim_repair 0``) the ECO's database went on to the final database, GDS and
views. The lane is r52's.

ECO
---

The matching was the same as r54's (target 537.0 ps, 1 match buffer removed, 21 added), and the
ECO's hold repair inserted 189 buffers. The detailed route ended with 0 markers after 7 iterations
(15,548 at the first), in 72 minutes. Flow extraction after it: setup -25.4 ps on core, -8.3 ps on
rx, hold -11.5 ps (total -161.8 ps).

The five late SRAMs' leaf buffers now take their clock at 510 to 518 ps (r54: 546 to 555 ps), and
their clock pins at 553 to 563 ps (r54: 590 to 600 ps).

Sign-off
--------

The full sign-off run with ``--record`` on r55's final database:

.. list-table::
   :header-rows: 1

   * - check
     - r52
     - r55
   * - slack
     - setup -21.7 ps on ``scan_out[104]`` (func SS); hold -4.6 ps at FF on 27 endpoints
     - setup -11.0 ps on 2 register-bus endpoints (``u_reg_bus/lane_chosen[5]`` to
       ``bus_rdata[7]``) and -8.3 ps on ``scan_out[103]`` (func SS); hold -11.5 ps at FF on 27
       endpoints (``u_lane2/lane_rx_data[36]`` into a deskew SRAM's ``wdata_in``)
   * - clocks
     - port-register skew 53.0 ps at FF on 24 north registers
     - clock-pin slew 61.9 ps at TT on 1 pin (``u_codeword_check/g_column[2]``); port-register
       skew passes
   * - routing
     - 2 open trunk nets, 21 M6 and M7 spacing markers on trunk and spine nets
     - no open net; 389 M6 and 24 M7 spacing markers between the kept trunk wires and the nets
       routed again beside them
   * - parasitics, lvs
     - fail on the two open trunk nets
     - pass
   * - electrical
     - port buffers (tool)
     - port buffers (tool)

The project's checks on r55: core insertion 501.5 to 584.7 ps and skew 83.1 ps over 30,763 core
sinks, flat (passes; r52: 463.0 to 624.0 ps and 161.0 ps); flat timing func SS setup -11.1 ps on 2
endpoints, func FF hold -8.8 ps on 29 endpoints, scan_shift FF hold -8.8 ps on 40 endpoints,
scan_shift SS passes; trunk arrival 88.7 to 90.4 ps (1.7 ps apart); idle power 6.7%; lane clocks,
Gray bounds, scan inputs, port buffers, SLVT share (16.2%) pass; all 112 chains shift.

Not done
--------

The trim did not run, so the 27 hold misses into the deskew SRAMs and the two setup misses stand
as the ECO left them. The routing markers come from the ECO keeping the trunk's wires while the
router held the other nets to the rule's 0.064 um spacing. r56 takes both on.
