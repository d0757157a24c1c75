r37: the top routed to GDS
==========================

The top was rebuilt from its floorplan with the lanes of r16, whose receive inputs now hold their
data against their own pin, with the clock stage of r36 (trees levelled and matched on global
routes) and with the port buffers and the delay cells for hold repair that the flow now uses at both
levels. It is the first top to reach a routed database, a GDS and the sign-off command.

Port buffers
------------

The first placement put a buffer on every die port that met logic, 3,218 of them. The SerDes die
pins lie on the south edge directly on the lanes' own pins, so the 2,080 buffers for them could only
be legalized into the channels between the lanes (legalization moved cells up to 36.7 um and raised
the wire length by 21%), and the placement stage's global route spent over an hour in maze routing
before it was stopped. A lane buffers its own ports inside, so ports whose only loads are a
hardened block's pins are now left alone: 1,110 port buffers remain, on the north and west edges.
Each SerDes die pin is drawn on its lane's pin (same layer, same box), and the finish stage's
connectivity check now takes such a pin as joined: 2,088 nets have no wire of their own.

Clock and route stages
----------------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - placed, core setup (global-route parasitics)
     - -14.1 ps (r32: -30.0 ps)
   * - trunk branches on the clock stage's global route, SS
     - 190.1 to 198.3 ps after 9 delay buffers
   * - hold repair after the trees
     - 4,374 endpoints, 5,992 buffers, +12.2 ps (placement estimates)
   * - after the trees, core setup
     - +11.7 ps (placement estimates)
   * - first global route: core / rx / tx setup, hold
     - -166.8 / -178.6 / -71.8 ps, hold -69.3 ps
   * - after the route stage's repair: core / rx / tx setup, hold
     - -76.1 / -14.6 / -36.4 ps, hold -15.5 ps (1,240 more hold buffers, 313 slew buffers)
   * - global-route overflow
     - 0 (15.1% usage)
   * - detailed route markers by pass
     - 10,086, 1,025, 611, 20, 9, 9, 2, 0
   * - cells, area, SLVT share
     - 38,304 cells, 5,361.3 um2, 16.1%

Extracted, SS and FF in one session, the ECO stage (which at the top only reports) read::

   routed: setup -47.6 ps, hold -36.1 ps, 46 slew and 0 capacitance misses, 0 ports without a buffer

The trees did not hold their balance from the clock stage's global route to the route stage's: on
the clock stage's last global route the deskew region's leaves spread from 441.6 to 849.7 ps (the
SRAM buffers) and the transmit region's from 515.2 to 666.0 ps, against a mean of about 568 ps.

Stage times on twelve threads: placement 389 s, clock 784 s, route 77 min (detailed route about
45 minutes), finish 233 s, GDS merge 31 s, views 86 s.
