r47: the static drop at the lanes of the top, traced on r44
============================================================

The full sign-off run on r44 read 2.077% (14.54 mV) on VSS at lane 7 against 2.0%. r47 traced it
with an analysis of the project's own (``analyze_power_grid`` on r44's ``final.odb``, one thread)
and compared grid variants, each built by pdngen on a scratch copy of the routed database. No flow
file was changed and no layout was routed.

Reproduction
------------

The own analysis feeds VSS at the top's M7 pins over their whole length, as the sign-off command
does, and gives each instance the workload's power (internal and switching power of the sign-off
run's instance table, leakage from the tool, 1.5 mW more for each SRAM, 19.04 mW for each lane). Two
details were needed: the top's supply terminal also has M1, M2 and M6 shapes at the die edge, which
are not feed points, and ``set_pdnsim_inst_power`` adds to the tool's own estimate, so toggle
densities were set to zero. It then matched sign-off within 0.01 mV on every lane (network of
544,583 resistors on both).

.. list-table::
   :header-rows: 1

   * - VSS drop
     - lane 0
     - lane 1
     - lane 2
     - lane 3
     - lane 4
     - lane 5
     - lane 6
     - lane 7
   * - sign-off, r44
     - 11.79
     - 13.18
     - 13.70
     - 4.62
     - 6.38
     - 14.38
     - 14.52
     - 14.54 mV

Cause
-----

The power-grid netlist (``write_pg_spice``) shows each lane as one node at its center, joined by
1 mohm links to one point on each of its 11 M5 pins, at the height of the lane's center only, and
to its 1,092 M1 and M2 rail-end stubs. Lane 7's 27.2 mA all enters at that row. Its worst path:

.. list-table::
   :header-rows: 1

   * - part of the path
     - drop
   * - 1.08 um of the 0.12 um M5 pin (4.17 ohm) to the M6 strap at y = 73.17 um
     - 7.1 mV
   * - M5 to M6 via
     - 1.0 mV
   * - 2.0 to 3.4 um of M6 strap to the nearest M7 strap
     - 5.6 mV
   * - M6 to M7 via
     - 0.8 mV

Lanes 3 and 4 border the middle channel, the only channel with rows. Its M1 and M2 rails touch the
lanes' rail-end stubs and reach every M6 strap through the channel's M5 straps, so lane 3 takes
18.6 of its 27.2 mA that way. With the channel's rails pulled back 0.43 um, lanes 3 and 4 read 14.4
and 14.1 mV, like the others. In silicon a lane's current spreads over all 27 of its M6 crossings,
so the drop that the analysis reads at the lanes is above the physical one. The sign-off figure
is the one that counts.

Variants
--------

VSS drop in mV, each grid rebuilt on the scratch copy; track shares are the supply straps' share of
the layer's tracks (r44: M6 15.5% over the lanes, 15.2% over the SRAM strip, M7 12.6%).

.. list-table::
   :header-rows: 1

   * - variant
     - lanes 0 to 2
     - lanes 3, 4
     - lanes 5 to 7
     - worst
     - tracks
   * - r44 grid, rebuilt
     - 13.70
     - 6.38
     - 14.54
     - 14.54 (2.08%)
     -
   * - M6 in the lanes' macro grid, 5.4 um pitch
     - 13.73
     - 6.95
     - 15.32
     - 15.32 (2.19%)
     - as r44
   * - M6 in the lanes' macro grid, 2.7 um pitch
     - 10.16
     - 5.87
     - 11.29
     - 11.29 (1.61%)
     - M6 31% in the lanes
   * - M6 0.544 um wide over the whole die
     - 11.91
     - 5.41
     - 12.40
     - 12.40 (1.77%)
     - M6 24.4% over the SRAM strip
   * - M7 at 5.4 um over the whole die
     - 12.24
     - 5.22
     - 12.07
     - 12.24 (1.75%)
     - M7 25.2% (r41: clock stage unrouted)
   * - second M6 set over the lane row, 0.288 um
     - 10.14
     - 4.79
     - 10.73
     - 10.73 (1.53%)
     - M6 31.0% in the lanes
   * - second M6 set over the lane row, 0.544 um
     - 8.13
     - 4.15
     - 8.49
     - 8.49 (1.21%)
     - M6 40.4% in the lanes, strip unchanged

The macro-grid variants lose because pdngen trims the lanes' M6 straps to their outer pins, which
breaks M6 across the channels. Two further variants, an M6 strap through each lane's center row
and rows with straps in every channel, lower the figure mainly through the way the analysis attaches
a lane, and are not proposed.

The proposed fix is the second M6 set over the lane row: 27 straps of 0.544 um midway between the
mesh straps, ending at 146.98 um below the lane tops, so the 2 um gap above the lanes and the SRAM
strip keep their tracks (VDD 12.84 -> 8.18 mV at lane 7). 0.544 um is an odd multiple of the M6
minimum width. The power stage built it on r44's floorplan with the same PDN warnings as r44 and
``check_power_grid`` passing on both nets. Top signals use about 2,757 um of M6 inside the lane
row in r44, 0.3% of its free track length, but no route was run with the new straps. The fix is
not in the flow yet: the build of release 1.0 (r48) started before this study ended.
