Top power grid against the static drop limit
============================================

The routed top of r39 failed the static IR check: VSS dropped 2.58% (18.1 mV) against the top's
2.0%, worst at the clock buffer ``clkbuf_2_1__f_region_clk[8]`` (256.0, 150.4 um) in the channel
between lanes 3 and 4. The grid was measured again on the placed top (``make place-isonoe_pcs`` on
the lanes' placed views) with OpenROAD's ``analyze_power_grid`` at TT, a global activity of 0.3, the
lanes at their own run's 18.94 mW and each SRAM at 1.5 mW. The supply came in over the M7 straps,
which are the block's supply pins along their whole length; cutting those pins into 5.4 um pieces
changed no reading, so the tool evidently feeds every strap end to end. The regional gates still
drive ideal clock nets at placement, so each gate kept a tenth of its net's power and the rest went
to its sinks, where the tree's leaf buffers will stand.

Two causes were found. The rows of the top's own cells in a 5.3 um channel had one M5 strap pair, at
the channel's east edge, so the rails of the deskew, check and transmit gates ran 5 um to reach
it. The lanes' supply, 27 mA a lane, came down from M7 straps 10.8 um apart through M6 to the lanes'
M5 pins. The tool also reported drop where no current flows: with every cell, lane and SRAM set to
zero power, the regional gate rows of the middle channel still read 73.9 mV on the old grid and
22.4 mV on the new one::

   VSS worst 81.36 mV (11.62%) at u_core_trunk/g_region\[8\].u_regional_gate/u_gate/u_icg (258.1200,168.2100)
   zero power: VSS worst 73.89 mV (10.56%) at u_core_trunk/g_region\[8\].u_regional_gate/u_gate/u_icg (258.1200,168.2100)

Figures below give the tool's reading and, as the corrected drop, that reading less the zero-power
reading of the same terminal.

The grid now has M5 straps of 0.216 um at a 2.7 um pitch over the top's rows, the SRAMs and the
channels, so every rail lies within 1.35 um of a strap of its net, and M7 straps of 0.544 um at a
5.4 um pitch, each a supply pin over its whole length. The M6 straps stay at 0.288 um on a 5.4 um
pitch, because over the SRAM strip M6 is the only horizontal routing layer. Every width is an odd
multiple of its layer's minimum (M5.W.3, M6.W.3, M7.W.3), and the M6 to M7 vias keep their 78 nm cut
pitch. The lanes' pins meet each M6 strap with a two-cut V5 array, the most that a 0.12 um pin
allows.

.. list-table::
   :header-rows: 1

   * - figure (placed top, TT, activity 0.3)
     - grid of r39
     - new grid
   * - worst drop as read, VSS and VDD
     - 81.4 mV, 68.0 mV
     - 24.6 mV, 23.3 mV
   * - worst drop, corrected
     - 13.2 mV (1.88%), at lane 1
     - 10.8 mV (1.55%), at lane 3
   * - lanes, VSS and VDD
     - 13.2 mV, 11.1 mV
     - 10.8 mV, 8.5 mV
   * - SRAMs as read (corrected)
     - 12.7 mV (2.6 mV)
     - 2.8 mV (0.6 mV)
   * - the top's own cells, corrected
     - 7.5 mV
     - 2.2 mV
   * - M5 and M7 global-route capacity
     - 953,492 and 2,422,108
     - 826,816 (-13.3%) and 2,116,556 (-12.6%)
   * - global-route usage at placement, overflow
     - 15.6%, 0
     - 16.8%, 0

.. figure:: ir-a.png

   VSS drop on the placed top, old grid above and new grid below (2 um bins, red at 14 mV).

Not settled:

* The reading without current is not understood. It sits on the rows of the regional gates, falls
  as the grid becomes denser, and would count in the sign-off check if that check reads the same
  way. As read, the new grid is still over 2% (3.52%) at the gate of region 8.
* The sign-off ir check did not run: it needs ``build/isonoe_pcs/final.odb`` and the power of the
  workload on the routed netlist (``signoff run --only ir`` stopped on the missing database).
* A gate that kept the whole power of its ideal clock net read 22.2 mV corrected, so a strong clock
  buffer on those rows after the tree can still reach the limit.
* At placement the clock trunk and the upper tree levels are not yet routed on M6 and M7, and the
  lanes are abstracts fed at their pins, so their inner drop (1.0%) is outside these figures.

The routed top of r41 took the M5 straps of this study (0.216 um at 2.7 um) but kept M7 at 10.8 um.
With M7 at 5.4 um the clock stage's global route, which holds the trunk and the upper tree levels to
M6 and M7, had not converged after 20 minutes and was stopped; with M7 at 10.8 um it finished in the
usual time.
