r46: leaf buffers of the top's trees moved to their registers
==============================================================

The full sign-off run on r44 failed the clocks check on clock-pin slew at TT (156.4 ps against
60 ps on 120 pins of the codeword check) and on port-register skew (a north port register 79.0 ps
after the mean, against 47.1 ps). r46 traced both to the leaf buffers' places and took r44's
placed database through the clock stage and the route stage's global route and repair with the
fix, in a separate build folder with two threads.

Cause
-----

The worst pin, ``u_codeword_check/g_column[2].u_column/group[20]``, is one of 12 registers at x =
149 to 158 um in the logic column between lane 2's SRAMs. Their leaf buffer,
``clkbuf_leaf_34_core_spine9_tap1_net``, stands at (194.1, 158.5) um, just east of lane 3's
low-word SRAM and its halo, and its net carries 20.7 fF of wire. The late north port register
``u_north_rx/fec_rx_data[496]`` at x = 211.8 um has its leaf buffer at 240.1 um, past lane 3's
high-word SRAM. The tree builder places each leaf buffer at a point of its H-tree, and the legaliser
moves one that falls on an SRAM to the nearest free row, at the halo's edge. Over the routed r44
top::

   leaf buffers 473, more than 10 um from the middle of their registers 229, more than 20 um 96
   worst 44.3 um (clkbuf_leaf_40_core_spine10_tap0_net, 12 registers)

Fix
---

After the tree is built, the clock stage moves every leaf buffer whose registers' middle is more
than 5 um away to a free site nearest that middle (347 buffers on r44's placement), before the
leaves are levelled and the trees matched.

Results
-------

On r44's placed database, flow figures at SS on global routes:

.. list-table::
   :header-rows: 1

   * - figure
     - r44
     - r46
   * - core insertion at the register pins, clock stage (min / mean / max)
     - 317.3 / 490.7 / 528.3 ps
     - 317.3 / 495.7 / 541.6 ps
   * - core insertion after the route stage's repair
     - 298.1 / 480.0 / 547.3 ps
     - 296.6 / 483.1 / 537.9 ps
   * - hold before and after the route stage's repair
     - -68.2 / -13.2 ps
     - -41.5 / -10.2 ps
   * - hold buffers in the route stage
     - 592
     - 443
   * - setup core / rx / tx after repair
     - +2.2 / -17.6 / +53.3 ps
     - -3.1 / -28.8 / +14.2 ps
   * - clock pins over 60 ps, placement estimates at SS
     - 27 (worst 135.5 ps)
     - 4 (worst 118.0 ps)
   * - overflow
     - 0
     - 0

The routed slew at TT and the port-register skew, which the sign-off command measures on the
routed database, were not measured here; the change goes into the next full build. The transmit
paths lost 39 ps of slack after repair and still meet. The four pins that stay over 60 ps on the
placement estimates are the three spine gates' clock pins (97 to 102 ps, fed by the trunk) and one
transmit distribution register (118.0 ps), not traced.
