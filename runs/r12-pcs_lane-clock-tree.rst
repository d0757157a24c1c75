r12 and r13: the lane with twelve chains, its clock trees and a first route
===========================================================================

r12 placed the lane of RTL 4b994aa, whose scan ports now carry twelve chains (0 to 4 rx, 5 tx,
6 to 11 core), through the new scan stage. The floorplan now fixes the two root gates on the first
row just inside ``rx_clk`` and ``tx_clk`` and sizes them to ICGx4. In the placement of r11 the
placer had pulled them 114 um and 134 um north of their pins, towards the logic they clock, which
left the whole pin net to the top's port driver.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure (ps, SS, global-route parasitics)
     - r11
     - r12
   * - core WNS
     - 72.7
     - 69.2
   * - rx WNS
     - 388.7
     - 365.1
   * - tx WNS
     - 251.6
     - 174.9
   * - overflow
     - 0
     - 0
   * - cells, cell area (um2)
     - 35,055, 5,115.1
     - 35,048, 5,115.3

r13: clock trees and a first route
----------------------------------

The builder was given every clock net of the lane (no net list), so each FIFO entry gate gets a
tree of its own and is balanced into the tree above it. Buffers are SLVT BUFx4, BUFx8 and BUFx12f
with a BUFx16f root, and clock wires are estimated on M4 and M5. Arrival at the register clock
pins, midway between early and late, after repair:

.. list-table::
   :header-rows: 1
   :widths: 16 12 14 14 14 14 16

   * - clock
     - corner
     - pins
     - min
     - mean
     - max
     - spread
   * - rx
     - SS
     - 2,691
     - 249.8
     - 256.3
     - 271.6
     - 21.8
   * - core
     - SS
     - 3,101
     - 205.9
     - 211.7
     - 224.1
     - 18.2
   * - tx
     - SS
     - 208
     - 177.7
     - 182.5
     - 187.9
     - 10.1
   * - rx
     - FF
     - 2,691
     - 152.5
     - 157.2
     - 182.4
     - 29.9
   * - core
     - FF
     - 3,101
     - 122.4
     - 127.5
     - 142.9
     - 20.5
   * - tx
     - FF
     - 208
     - 107.9
     - 113.2
     - 127.4
     - 19.5

The builder balanced the direct core registers against the twenty entry gates with a chain of
five buffers (``delaybuf_0_core`` to ``delaybuf_4_core``), so an entry gate's clock pin sees the
clock about 130 ps before the registers that compute its enable. With the tree in place the core
setup slack fell from +69.2 ps to -98.1 ps, all of it on the gating checks of the transmit FIFO:

::

   Endpoint: u_tx_fifo/g_entry[14].u_entry_gate/u_icg
             (rising clock gating-check end-point clocked by core)
   227.3 ^ u_tx_fifo/write_pointer[1]$_SDFFE_PP0P_/CLK
   1036.9 ^ u_tx_fifo/g_entry[14].u_entry_gate/u_icg/CLK

Setup repair on the tree recovered it (+9.4 ps). Hold repair at FF with a 15 ps margin found
4,290 endpoints and inserted 5,847 buffers, most of them on scan links whose slack lay between 0
and 10 ps; cells rose from 36,015 to 41,862 and cell area from 5,372 to 5,798 um2.

Routing
-------

Global routing found no overflow, with three quarters of the wire on M2 and M3 (M4 held 6%). The
detailed router was stopped in its second pass: its first pass took 55 minutes on 4 threads and
left 15,059 markers, and the second pass ran at about 50 minutes a pass.

::

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
   Metal Spacing       13      0    289      0    601      0    410      0    495
   Recheck              9      0   2506      0   1560      0    306      0     47
   Rect Only            0      0    282      0    296      0    935      0    465
   Short                0      1    912     49    378     17    108     32    257
   eolKeepOut           0      0   3501      0    476      0    201      0     22

Two causes were read from the table. The clock tree had double width and spacing on 228 nets,
because the script took the twenty transmit FIFO entry gates on ``core_clk`` for root gates and
gave their trunks the rule too; the rect-only and spacing markers on M4 and M5 sit where those wide
wires meet default-width wires and vias. And M2 and M3 carried most of the wire and most of the
markers, with one adjustment of 0.25 on every layer. Both were changed for r14.
