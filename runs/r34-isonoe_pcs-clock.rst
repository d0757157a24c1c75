r34: top clock stage on the routed lane's views
===============================================

The routed lane's views came in with a core pin of 12.6 fF and 162.9 to 189.6 ps from that pin to
its registers (SS). The top's clock stage ran on the r32 placement with the make recipe's command
and environment, but outside make (a make run re-hashes the lane's stage inputs first).

The trunk, the trees and the matching behaved as on the patched views. At the slow corner, on
placement estimates with M6 wires:

.. list-table::
   :header-rows: 1

   * - tree
     - as built (ps)
     - after leveling and matching (ps)
   * - lane registers (pin plus 176 ps, the middle of the lane's own latency)
     - 403.2 to 407.4
     - 500.4 to 504.8
   * - check gate
     - 400.0 to 523.1
     - 491.5 to 528.1
   * - deskew gate, SRAMs included
     - 328.1 to 506.9
     - 412.7 to 531.8
   * - transmit gate
     - 431.7 to 501.6
     - 481.6 to 533.5
   * - always-on tap
     - 379.2 to 465.2
     - 491.5 to 552.7

Leveling took 612 delay buffers. The SRAMs, now on buffers of their own at the macros and not
lifted, are the early end of the deskew tree (412.7 ps), which leaves them margin for their 50 ps
hold time. The registers span 481.6 to 552.7 ps, with the lanes' registers inside that range.

A global route of that clock database (ten iterations, routes not checked for overflow) gives a
less even picture:

.. list-table::
   :header-rows: 1

   * - figure, global-route parasitics
     - SS
     - FF
   * - trunk, eleven gate clock pins (ps)
     - 160.9 to 187.3
     - 101.8 to 118.4
   * - trunk spread (ps)
     - 26.4
     - 16.6
   * - all core leaves, lanes at their own min and max (ps)
     - 410.1 to 655.7
     - 269.2 to 478.6
   * - always-on tree (ps)
     - 506.5 to 655.7
     - 322.6 to 478.6

The gates of lanes 2 and 3 are reached 15 to 26 ps after the rest at SS, so the pair's branch was
routed round something; on the r31 placement (r33) the same trunk spread 4.0 ps. The trunk's
routes are not protected from such detours yet, and the 20 ps target is missed here. The leveling,
done on placement estimates, does not hold either: the always-on tree ends 100 ps after the others.

The stage then failed in hold repair:

::

   [INFO RSZ-0046] Found 5580 endpoints with hold violations.
   ...      0 |       0 |       0 |            0 |    +0.0% | -129.514 | -209649.531 | u_lane0/rx_data[31]
   [INFO RSZ-0032] Inserted 13451 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The worst misses are the SerDes inputs into the lanes. Their minimum input delay of 0 counts from
the mean clock arrival at the port registers, and at the top the only register on ``rxN`` is the
lane instance, so the reference is the lane's clock pin while its receive flops sit a tree's latency
behind it. This is a budget of the constraints, not of the trees, and it is written down for the
constraints' owner; no clock database was written by this run.
