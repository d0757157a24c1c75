r75: the top from the present RTL on r74's lane
===============================================

The top was built from synthesis on r74's lane, in the same ``make views THREADS=7 CPUS=7-13``
from a clean build folder (RTL of commit 944bfdf, the trunk routed first as in r73). Its floorplan
follows the lane: 492.804 x 196.020 um = 96,599 um2 (r65: 94,205 um2), with the own cells at 23.1%
of the free core.

Clock and route stages
----------------------

The clock stage took 472 s on its own cores (r73: 2,893 s beside other jobs). The trunk came out as
in r73::

   trunk branches after 5 delay buffers (ps): lanes01 162.4 lanes23 162.8 lanes45 164.4 lanes67 164.6 regions 158.8
   trunk: latest 165.1 ps, spread 6.5 ps (global routes)

The leaf lift then took ``core_spine9_tap2``'s tree from 417.8 to 485.5 ps (mean 443.8) to 467.6
to 599.5 ps (mean 511.7): nearly all its leaves lay below the tree's 90th percentile and got two or
three lift buffers each, and the trees were matched to that tree's mean of 511.7 ps (r73: 473.9 ps).
The route stage's global route ended without overflow (``Total 4838158 847144 17.51% 0 / 0 / 0``),
core -1.2 ps, rx -43.8 ps and hold +6.5 ps after its repairs, and the detailed route converged to 0
markers in 2,884 s.

ECO
---

On the extracted routes the ECO read core -33.0 ps, rx -18.5 ps and hold -16.4 ps, and stopped::

   [ERROR FLW-0044] no target keeps every core tree within 590.0 ps

because ``core_spine9_tap2``'s tree ran from 531.7 to 599.1 ps with no match buffer behind its tap
to take out, and ``core_spine8_tap2``'s reached 618.2 ps. The latest registers sat behind leaf
buffers whose lift buffers took 47 ps on a slow upper net. The ECO now takes out the lift buffer
right ahead of a leaf buffer whose registers end after the window (commit af4bfcd). It took out 10
(spine 9 taps 0 and 2, spine 8 taps 1 and 2) and then found::

   core trees: target 529.0 ps, 476.1 to 584.0 ps expected (107.9 ps)

with 15 match buffers removed, 3 SRAM clock repeaters, 19 leaf buffers moved, 33 slew buffers, 5
partition pin buffers, 10 resized cells for setup (+10.8 ps estimated) and 56 hold buffers.

The ECO's route converged to 0 markers in 4,266 s, but on its extracted routes the top read core
-35.8 ps, rx -13.3 ps and hold -21.2 ps (1,527.9 ps in all), with core clock arrivals of 326.6 to
619.7 ps at SS in the stage's own table. The trim by threshold flavor (358 s) brought setup to
+2.2 ps (core) and +4.5 ps (rx), and hold to -7.7 ps on SRAM write-data pins, and left 3 slew
misses. Finish, GDS and views followed.

Sign-off and checks
-------------------

The full sign-off run (``signoff run signoff/isonoe_pcs.toml -j 8 --record`` at commit 0daaef1,
whose flow is af4bfcd's, 2,644 s) gave, among its items::

   FAIL  electrical   10 of 13 items passed
         fail slew/func/SS: 3 pins over; worst g_deskew[1].u_deskew_lane/_1205_/B 0.3394 ns (at most 0.32)
   FAIL  slack        40 of 42 items passed
         fail hold/func/FF: -0.00769 ns (at least 0), u_lane2/lane_rx_data[90] to g_deskew[2].u_deskew_lane/u_sram_high/u_ram/wdata_in[26]; 20 of 15652 endpoints miss
   OPEN  routing      4 of 5 items passed
         fail rules/Metal_Spacing/M6: 54

and ended::

   SIGNOFF FAIL isonoe_pcs (not signed off): 23 passed; failed: slack, clocks, electrical; open: routing, levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

The clocks item failed on port skew at the north receive registers (101.1 ps at SS against 47.1
ps, 96 of 2,058) and on the slew at two clock pins (217.5 ps at TT against 60 ps). The routing
markers, the outline goal and the lane's open outline are the pending rows of earlier runs; the
slack, clocks and electrical misses were added to the pending list after this run, and those three
checks run again with it (``--only slack,electrical,clocks``) ended each OPEN, every failing item
on its row (SIGNOFF PARTIAL, as for any ``--only`` run). Bench (32 of 32),
coverage, mutants, gatesim, equiv, rtl, lvs, drc, ir, grid, crossings, sdc and power passed, and the
run wrote its figures to ``runs/signoff.csv``. The port-buffer item, a ``tool:`` row, was tried
again and still counts 2,115 ports that only a lane pin meets.

The project's checks on r75 (``scripts/run_checks.sh isonoe_pcs``):

.. list-table::
   :header-rows: 1

   * - check
     - r75
     - r65
   * - core clock, flat
     - insertion 514.8 to 661.6 ps, skew 146.8 ps (fail: 600 and 100 ps)
     - 496.8 to 571.6 ps, 74.8 ps
   * - flat timing
     - SS passes in both modes; hold -4.6 ps at FF on 10 endpoints (fail)
     - passes
   * - idle power
     - 6.1% (20.315 mW quiet, 334.185 mW under the workload)
     - 6.7%
   * - lane clocks, Gray bounds (160 bits), scan inputs, port buffers, SLVT share (15.9%)
     - pass
     - pass
   * - utilization of the free core, routed
     - 32.2% (pending against the 52% start)
     - 32.8%

All 112 chains shift on the routed top (``scripts/scan_shift.sh isonoe_pcs``). The trunk arrival
report passes on its own extraction (88.7 to 90.4 ps at SS, 1.7 ps apart) and fails on the finish
stage's parasitics, the figures to plan with::

   max arrival at ss: 220.2 ps
   spread at ss: 24.5 ps
   FAIL trunk arrival
     SS: gates reached 24.5 ps apart, over 20 ps

The gates of lanes 4 to 7 come at 195.7 to 198.9 ps, the others at 211.1 to 220.2 ps, where the
clock stage had them 6.5 ps apart on global routes; r65 had 9.0 ps. This was not traced further.

Cause and next step
-------------------

The core clock misses come from the clock stage's leaf lift. The trunk's spread on the finish
stage's parasitics is a miss of its own, since the stage balanced it within 6.5 ps. The lift sets each tree's goal at its 90th-percentile leaf and lifts every leaf below it, so
a tree with a few late leaves on a slow upper net is lifted as a whole, and the matching then
follows that tree. The ECO's removal of the lift buffers ahead of late leaves let the flow finish,
but it left the trees spread. A run from the clock stage with the lift's first pass counting 30 ps
a buffer (r76, not committed) brought the tree to 474.4 to 568.1 ps (mean 499.7 ps) on global
routes, which shows that the step is only part of the cause; it had not finished at the time of
this record. The lift's goal has to follow the tree's bulk rather than its late tail, and the upper
net that feeds the late leaves needs a stronger driver.
