r39: the top routed with its lanes above the die edge
=====================================================

The top was rebuilt at commit 9164a7c on the lanes of r38, with the lanes standing on the core's
lower edge 0.27 um above the die, so that each SerDes die pin reaches its lane pin by a short M5
wire (``make place-isonoe_pcs`` on the placed lane views, then ``make views-isonoe_pcs THREADS=11``).
In r37 the die pin lay on the lane pin and 2,088 nets had no wire to extract. The sign-off command
then ran in full (``signoff run signoff/isonoe_pcs.toml -j 5``).

The parasitics check now passes. The run found two new faults and traced an old one::

   FAIL  routing      4 of 5 items passed
         fail shorts: 1 shorts: VDD to VSS on M1 at 5.184 0.540 um
   OPEN  lvs          6 of 7 items passed
         fail shorts: 89 shorts: VDD to VSS, lane_rx_count_ok[3] to lane_rx_data[522], ...

The VDD to VSS short comes from the new lane height. The lane's first row (R0, 0.27 um inside it)
puts VSS at 0.54 um once the lane stands 0.27 um up, where the top's first row puts VDD, and the
top's row rail west of lane 0 ends on the lane's. The lanes need an offset of an even number of
rows. The 88 lane shorts were traced to the lane netlist. After remove_buffers, the lane drove
``lane_rx_count``, ``lane_rx_count_ok`` and ``lane_rx_type`` from the ``lane_rx_data`` nets (11 nets a
lane on two pins each), which the top keeps apart. The floorplan stage now gives each such port its own
buffered net, and the abstract stage stops on a net with two ports. The lane must be rerouted with the
new buffers.

.. list-table::
   :header-rows: 1

   * - figure
     - r37
     - r39
   * - placed, core setup (global-route parasitics)
     - -14.1 ps
     - -39.6 ps
   * - after the trees, core setup and hold (placement estimates)
     - +11.7 ps, +12.2 ps
     - +7.4 ps, +13.5 ps
   * - first global route: core setup, hold
     - -166.8 ps, -69.3 ps
     - -159.1 ps, -68.4 ps
   * - after the route stage's repair and fresh global route: core setup, hold
     - -76.1 ps, -15.5 ps
     - -261.2 ps, -44.3 ps
   * - extracted (ECO stage report): setup, hold, slew misses
     - -47.6 ps, -36.1 ps, 46
     - -118.3 ps, -33.4 ps, 92
   * - trunk arrival at the eleven gates, SS (extracted)
     - 88.7 to 109.7 ps, 21.0 apart
     - 108.0 to 127.3 ps, 19.3 apart (passes)
   * - static drop (sign-off)
     - VDD 2.66%
     - VSS 2.58%
   * - detailed-route markers by pass
     - 10,086 to 0
     - 9,228, 962, 553, 24, 3 ... 0
   * - cells, cell area
     - 38,304, 5,361.3 um2
     - 37,911, 5,284.3 um2

The route stage's setup repair reached +0.9 ps on its first global route. Then hold repair,
legalization and mirroring (18,776 cells) were followed by a fresh global route, which read
-261.2 ps. This is the tree balance loss seen in r37, only larger, and it remains the top's main
timing fault. The worst sign-off path now runs from the register bus to ``u_lane7/cfg_write``, one
of the lane-column broadcasts.

The full run ended ``SIGNOFF FAIL isonoe_pcs (not signed off): 19 passed; failed: routing,
parasitics, levels; open: ir, drc, lvs, slack, clocks, electrical, sdc, record``. The parasitics and
levels failures were pending rows that nothing failed under any more, and both rows are now
removed. The drc check (208 of 1,040 windows) found 14 M6.W.3 and 6 M7.W.3 markers near the regional
gates above the lanes.

Stage times on eleven threads: global placement 332 s, placement 468 s, clock 825 s, route 74 min,
finish 180 s. Not run on r39: the scan shift of the top's chains.
