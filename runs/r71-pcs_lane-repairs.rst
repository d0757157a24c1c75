r71 and r72: the lane rebuilt from the repaired RTL
===================================================

The receive and transmit repairs (lockstep own words on a common grant, the rejoin in a refresh, the
reader start on the quiet entry, the quiet restart of the fast pass, the lost-clock lock drop, the
slow-pass flag and the offset carried through the receive FIFO) change the lane's RTL, so the lane
was built again from synthesis with ``make views-pcs_lane build/pcs_lane/pcs_lane.lef THREADS=7
CPUS=7-13`` (r71, RTL of commit 8126715, flow unchanged) and signed off.

r71
---

Stage times in seconds: synth 43, gpl 319, place 93, cts 174, route 2,075, ECO 64 (no miss on the
routed database, no change), trim 55, finish 65, GDS 8, views 41, models 35 each. The sign-off run
(``signoff run signoff/pcs_lane.toml -j 7``) ended::

   FAIL  goals        0 of 1 items passed, 0 s
   FAIL  record       15 of 23 items passed, 0 s
   SIGNOFF FAIL pcs_lane (not signed off): 26 passed; failed: goals, record; not applicable: frozen, macros, antenna, rebuilt, levels, faults

with every other item passing, crossings with the new rx clock toggle among them. The record item
failed because the figures moved with the RTL (it passes once they are recorded), and the goal
because the outline grew:

.. list-table::
   :header-rows: 1

   * - figure
     - r68 (frozen RTL)
     - r71
   * - cells at synthesis, cell area at synthesis
     - 36,573, 4,750.6 um2
     - 37,814, 4,913.7 um2
   * - outline (cell area at the scan swap over 58%, 1:2.5)
     - 58.698 x 147.420 um, 8,653.3 um2
     - 59.562 x 149.580 um, 8,909.3 um2 (goal 8,700)
   * - routed cells, cell area
     - 41,681, 5,954.4 um2
     - 42,892, 6,098.6 um2
   * - sign-off setup and hold
     - +9.2 ps, +8.5 ps
     - +41.7 ps, +10.1 ps
   * - power, wire length
     - 19.04 mW, 175,398 um
     - 20.06 mW, 179,520 um
   * - SLVT share, routed utilization
     - 24.5%, 69.1%
     - 25.4%, 68.7%

The sign-off run was repeated on the same database at commit 652167f, with this release's
testbench and the outline goal in the pending list, and with ``--record``, which wrote its figures to
``runs/signoff.csv``::

   SIGNOFF OPEN pcs_lane (not signed off): 26 passed; open: goals; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The project's checks (``scripts/run_checks.sh pcs_lane``) passed: utilization 68.7%, SLVT share
25.4%, lane clocks, Gray bounds (20 bits) and the timing model (worst 0.70 ps at SS, 0.68 ps at TT,
0.71 ps at FF), and all 12 lane chains shift (``scripts/scan_shift.sh pcs_lane``).

The first synthesis of the repaired RTL gave 5,467.5 um2, because the transmit reader's start read
the whole newest FIFO entry, a second 129-bit read mux in both FIFOs; the FIFO now gives the quiet
tag of that entry alone (commit 61491dd), and the build of that RTL was stopped in its route.

r72: the outline held at 8,653 um2
----------------------------------

To keep the goal, the outline was held at r68's 58.698 x 147.420 um (commit c2c01f4). The cells then
started at 59.6% at the floorplan and measured 61.3% of the free core on the placed database, where
the floorplan check holds the plan's 58% start within 2 points::

   FAIL utilization: 61.3% of the free core, the plan starts at 58%

and the route stage's global route overflowed by one track in six cells at the receive pins'
corner (GRT-0116), the corner where r40 had overflowed at an adjustment of 0.25. At 0.15 the global
route passed, but the floorplan check fails in CI whatever the route does, so the held outline
was reverted (commit e52a77b) and the build stopped in its detailed route. With the repaired logic
no outline meets both the 8,700 um2 goal and the 58% start: at 60% the placed cells need about
8,800 um2 of core. The outline follows the plan, and the goal miss stands in ``signoff/pending``.
