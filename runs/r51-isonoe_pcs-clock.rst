r51: the top's tree rebuilt around the SRAM columns, judged at global route
============================================================================

Three clock misses of r48 were traced on its databases.

* Clock-pin slew at TT (79.5 ps on 8 pins): ``clkbuf_leaf_31_core_spine8_tap2_net`` drives four
  registers of ``g_deskew[5]`` and eight of ``g_deskew[7]``, on both sides of an SRAM pair. Its route
  climbs over the SRAMs (99.7 um, 17.0 fF). The tree builder clusters sinks without regard to
  macros, and its buffer stood 2.8 um from the middle of its registers, inside the leaf recentering's
  5 um threshold, so it stayed. The clock stage's M6 estimate read 21.7 ps.
* Port skew on ``u_north_rx/fec_rx_data[677]`` (58.1 ps against 47.1): the level-2 buffer above its
  leaf was moved 14.8 um west by the step that keeps tree buffers out of the partitions' strip, to
  the far side of an SRAM pair from all ten of its loads. The leaves under it saw 152 to 160 ps of
  input slew at SS, and the lift that matched this leaf cost 52.7 ps where 22.4 ps was planned.
* Flat core skew (106.7 ps): both ends are top registers. The late end is the leaf above
  (551.3 ps), then the SRAM clock pins of ``g_deskew[7]``, ``[0]`` and ``[6]`` (543.7 ps), whose
  leaves hang on level-2 nets up to 155 um long, since region 8 had taps over lane pairs 2-3 and 4-5
  only. The lane registers span 464.5 to 489.1 ps.

Change tried
------------

In ``flow/isonoe_pcs/clock.tcl``, on a scratch copy: the SRAM clock pins count when a region's
loads are grouped into spine taps (region 8 gains two taps over lane pairs 0-1 and 6-7, which the
matching brings to the target); after the tree builder, a leaf whose registers lie on both sides of
an SRAM gets a copy of its buffer on the same input net for the smaller side (26 leaves); and every
tree buffer below the spine taps is moved to the middle of its loads, deepest level first, never
into the partitions' strip (448 buffers). Both runs started from r49's placed database, on seven
threads, through the clock stage and the route stage's global route and repair. The figures are
from global-route parasitics.

.. list-table::
   :header-rows: 1

   * - figure
     - baseline (flow as in r49)
     - r51
   * - clock-pin slew at TT, max / pins over 60 ps
     - 100.4 ps / 16
     - 39.4 ps / 0
   * - north ``fec_rx_data`` registers, worst minus mean at SS / register 677
     - +47.2 / +18.5 ps
     - +16.7 / +5.7 ps
   * - top registers and SRAM clock pins at SS, window
     - 459.6 to 550.9 ps (91.3)
     - 412.0 to 499.1 ps (87.2)
   * - core setup after the route stage's repair
     - +0.4 ps
     - -12.6 ps on 7 endpoints (TNS -77.0 ps)
   * - hold after the route stage's repair
     - -4.1 ps
     - -7.1 ps
   * - global-route overflow
     - 0
     - 0
   * - clock stage / route stage
     - 1,681 / 1,298 s
     - 1,929 / 1,300 s

The three clock targets are met at global route, and the stage converges. It is not taken into the
flow: core setup after the repair turns negative on ``u_deskew_control/fill_high[*]``, launched under
region 8's tap 2 and captured under its tap 1. The matching step lifted tap 2 by one 33 ps buffer
for a 7.3 ps shortfall, and the two taps, 2 ps apart in the baseline, ended 31 ps apart. The
matching must not overshoot (no lift under half a step, or a weaker lift cell) before the change
is routed in detail. The port-skew figure here is measured against the mean of those registers,
not by sign-off's measure, and the flat insertion check, which needs the lanes' extracted
registers, was not run.
