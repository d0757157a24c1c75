fp-c: top outline with narrow channels and a 4 um pin band
==========================================================

fp-a (no pin band) stopped the global router in the north strip, and fp-b (the 8 um band) routed
with room to spare, so this attempt took the band to 4 um and changed nothing else: the lanes stand
0.54 um above the die edge with the row under them cut, the channels are 0.972 um (5.724 um between
lanes 3 and 4), the ends 1.296 um, and each lane's north pins stand above the logic column between
its SRAM pair.

The outline is 483.300 x 190.080 um (91,866 um2, 2.54:1), 8.0% under r39. Placement ran through.
The placement stage's second global route needed 13 extra iterations (fp-b: 7), and the scratch
global route with the route stage's adjustments ten (fp-b: six); both ended without overflow::

   Total          4740570        781104           16.48%             0 /  0 /  0
   worst slack max -27.0
   tns max -27.0

The worst path is again a deskew lane's flag into ``u_deskew_control``
(``g_deskew[6].u_deskew_lane/match_newest`` to ``age_high_tree[41]``, -41.9 ps at the placement
stage), the path of r32, r39 and fp-b.

.. list-table::
   :header-rows: 1

   * - figure
     - fp-b
     - fp-c
   * - die, W x H
     - 483.300 x 193.860 um
     - 483.300 x 190.080 um
   * - die area, aspect
     - 93,693 um2, 2.49:1
     - 91,866 um2, 2.54:1
   * - top utilization (floorplan check, own cells over free core, placed)
     - 25.1%
     - 28.2%
   * - placed core WNS / TNS at SS (placement stage, global-route parasitics)
     - -40.9 ps / -386.3 ps
     - -41.9 ps / -323.8 ps
   * - lane clocks, worst rx / tx (placement stage)
     - 308.8 ps / 319.2 ps
     - 301.3 ps / 290.6 ps
   * - global-route overflow, placement stage / route-stage adjustments
     - 0 / 0
     - 0 / 0
   * - setup WNS / TNS at SS on the route-stage global route
     - +20.4 ps / 0
     - -27.0 ps / -27.0 ps
   * - cells, cell area (placed)
     - 29,277, 4,230.0 um2
     - 29,324, 4,238.2 um2

fp-c is the smallest of the three outlines that routes, and its placed timing matches fp-b's and
r39's (-39.6 ps), so it is the one kept. Its margin is thinner: the strip needed more iterations,
and fp-c-congestion.png shows more squares near full in lanes 1 to 3 than fp-b-congestion.png
(route-guide occupancy per 2 um square, all signal layers against their adjusted capacity, blue
empty to red full). The clock trees and hold repair add several thousand cells to the strip, and
only the route stage will show whether 4 um holds. If it overflows there, the 8 um band of fp-b
is the fallback (93,693 um2).

Register stages
---------------

The top RTL gains a register stage for each lane (``u_lane_stage0`` to ``u_lane_stage7``, 78 flops
each) on the configuration bus and the lane controls. The lane's configuration pins lie 3.6 to
11.9 um from its west edge, under the west SRAM, so no row stands right above them. The nearest
rows are at the foot of the logic column, just east of that SRAM's halo. The stages were placed on
the RTL with the stages, before it was committed, in three ways (the first two on fp-b's outline
too, where the second placed with -27.8 ps):

- an exclusive region of twice the stage's cell area (67 um2) there, holding every stage cell.
  Global placement gave each region a target density of zero and stopped::

     [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
     [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

- all 78 flops fixed there, four to a row with a flop's width between them (the first try put the
  first flop on each row's end cap, DPL-0033 with 160 overlaps). This placed with -4.3 ps, but on
  the route stage's global route the read data from the stages became the worst path (-33.2 ps into
  ``u_reg_bus/bus_rdata[10]``), because the flops that capture the lane's read data were held at
  the lane, 300 um from the bus;
- only the 43 flops that drive a lane pin beside the block fixed there (request, write, address,
  write data, rehunt), and the read data and the two transmit controls, whose pins lie at the
  lane's east end, left to the placer. This is the floorplan as kept.

.. list-table::
   :header-rows: 1

   * - figure (fp-c outline, RTL with the stages)
     - 78 flops fixed
     - 43 flops fixed
   * - placed core WNS / TNS at SS (placement stage)
     - -4.3 ps / -4.3 ps
     - -7.4 ps / -14.6 ps
   * - global-route overflow, placement stage / route-stage adjustments
     - 0 / 0 (15 extra iterations)
     - 0 / 0 (14 extra iterations)
   * - setup WNS / TNS at SS on the route-stage global route
     - -33.2 ps / -49.3 ps
     - -3.7 ps / -3.7 ps
   * - cells, cell area (placed)
     - 30,755, 4,537.7 um2
     - 30,730, 4,533.0 um2

With 43 flops fixed, the worst path on the route stage's global route is back in
``u_deskew_control`` (``fill_high[5]``, -3.7 ps), and the read data has slack.

The floorplan check passes all but utilization (28.2% against 52%, and 30.2% with the stages). The
lane check was also run on fp-b's placed database with lane 0 put back 0.27 um above the die edge, a
row planted under lane 5 and a cell moved under lane 3, and reported all three::

   FAIL keep-outs: u_lane0 stands 0.270 um above the die edge, not two rows (0.540 um)
        and 2 more: u_reg_bus/bus_done$_SDFF_PN0_ lies under u_lane3; row planted_row lies under u_lane5

Not run: clock trees, hold repair, detailed routing and sign-off. The supply short of r39 is fixed
by construction, because a lane's first row (R0, 0.27 um inside it) now lies at 0.81 um, where the
top's row is R0 as well. Only the routing and LVS checks of a routed top can confirm it.
