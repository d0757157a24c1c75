r54: the ECO matches the core trees on the extracted routes
===========================================================

r54 ran the ECO, trim and finishing stages of the top on a copy of r52's routed database (r52's
``route.odb`` and its extraction, seven threads), with the ECO of commit 1cf4d53: before its
repairs the ECO matches the core trees again on the extracted parasitics, and a partition output
that starts a failing path towards a far load gets a buffer at its pin. The lane is r52's.

Cause
-----

The clock stage matches the trees on global routes, and on r52's extraction the region trees came
out later than the lanes (``runs/r52-rebuild.rst``). Measured at SS on r52's final database, each
tree's arrivals (a lane's registers at its pin's arrival plus the 163.6 to 190.5 ps of its timing
view) spread from 463.0 ps on the always-on tap of lanes 6 and 7 to 624.0 ps at the low SRAM of
deskew lane 0. The five SRAMs of deskew lanes 0 to 2 hung, through their leaf buffers, on the far
end of one upper net of the deskew tree (``clknet_2_1_0_core_spine8_tap1_net``, 22 loads), with
209 to 269 ps of slew at the leaf buffers' inputs.

Fix
---

``flow/isonoe_pcs/eco_clock.tcl`` reads each tree's arrivals on the extracted routes, finds the
chain of match buffers that the clock stage put behind each gate and tap, and picks the one target
arrival that gives the narrowest window over every tree, ending by 590 ps, when each chain is
changed by whole buffers. It then removes or adds buffers (1 removed on the transmit tap of lanes 2
and 3, 21 added, target 537.0 ps, expected window 511.1 to 577.0 ps), and gives the late SRAM leaf
buffers a repeater in their middle. The ECO's hold repair then inserted 189 buffers, where r52's
inserted 2,384::

   core trees: target 537.0 ps, 511.1 to 577.0 ps expected (65.9 ps)
   match buffers: 1 removed, 21 added
   SRAM clock repeaters: 1
   u_lane7/scan_out[4] drives a far load: buffer partition_pin_buffer1
   u_lane7/scan_out[3] drives a far load: buffer partition_pin_buffer2
   [INFO RSZ-0032] Inserted 189 hold buffers.

The ECO's detailed route (every signal net but the trunk's, from its guide) ended with 0 markers
after 7 iterations, in 67 minutes.

Trees at SS, extracted (ps):

.. list-table::
   :header-rows: 1

   * - tree
     - r52 final: min, mean, max
     - r54 after the ECO's route: min, mean, max
   * - lanes 0 to 7 (registers)
     - 474.2, 487.7 to 507.0, 520.4
     - 513.4, 526.8 to 547.4, 560.9
   * - always-on taps
     - 463.0, 469.0 to 507.3, 529.0
     - 522.4, 535.0 to 554.7, 573.1
   * - deskew gate (spine 8)
     - 498.2, 538.7, 624.0
     - 501.3, 534.4, 607.0
   * - check gate (spine 9)
     - 499.0, 528.1, 580.8
     - 514.0, 541.1, 584.9
   * - transmit gate (spine 10)
     - 524.6, 543.8, 590.8
     - 529.3, 545.6, 578.9
   * - all
     - 463.0 to 624.0 (161.0)
     - 501.3 to 607.0 (105.7)

The always-on taps came out 10 to 18 ps later than the ECO expected, since the new nets' estimates
are short of the routed ones. The repeater on the late net left the five SRAMs at 590 to 600 ps,
their leaf buffers' inputs at 546 to 555 ps, so the latest sink stays an SRAM clock pin (607.0 ps).
r55 feeds the repeater from the net one level up.

Trim
----

The trim on r54's ECO database (185 hold buffers, 6 slew buffers, 19 cells resized, 357 nets to
route again) did not route. Its incremental detailed route stopped on DRT-1231 at an untouched
register's SE pin (``u_tx_distribution/north_data[718]``, as in r53). With the wires then taken off
all 237 nets on the SE pins of ``SDFHx1_ASAP7_75t_L`` the router kept 952 markers from its sixth
iteration to its twentieth. Routed again from the guides, every signal net but the trunk's, it kept
952 markers too. The incremental run's markers were 404 shorts, 259 end-of-line keep-outs, 137
metal spacing, 92 cut spacing, 45 end-of-line spacing and 15 cut shorts. The nets with the most
shorts were ``partition_pin_buffer2_net`` (49, against VSS on M6 along the lane row's straps) and
the new long nets behind the trim's slew buffers (26, 19 and 14)::

   violation type: Short
      srcs: net:VSS net:partition_pin_buffer2_net
      bbox = (339.0810, 148.8640) - (339.1660, 148.8960) on Layer M6

The flow's timing on the trim's database was setup -10.4 ps on core, +8.2 ps on the rx paths and
hold +4.8 ps. With 952 markers r54 was stopped there, with no final database and no sign-off run.
The top's trim has been off since (``trim_repair 0``).
