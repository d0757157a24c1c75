r40: the lane with its own net for every output
===============================================

The lane was rebuilt from synthesis with the floorplan stage that gives each output on a shared
net its own buffered net (22 output ports split from 11 shared nets), so that no lane net reaches two
lane pins that the top keeps apart (88 of r39's 89 LVS shorts). The RTL of the lane is that of the
freeze; the register stages added after it stand at the top. The run used
``make views-pcs_lane build/pcs_lane/pcs_lane.lef THREADS=8 CPUS=0-7``.

The first attempt stopped in the route stage's global route::

   [ERROR GRT-0116] Global routing finished with congestion.

The congestion report named 21 cells over by one or two tracks, all within 24 um of the die's
south-west corner, where the 128 receive pins fan in among their hold buffers
(``rx_data[107]``, ``incoming[73]``, ``u_hunt/g_offset[0]...`` and the receive tree's leaf nets).
r38 had routed the same logic at an adjustment of 0.25, and the new placement of r40 came out
slightly denser there. The lane's adjustment was set to 0.20, which leaves the detailed router a
little more to resolve, and the lane was rebuilt from synthesis, since the setting feeds every stage.

.. list-table::
   :header-rows: 1

   * - figure (flow, SS and FF)
     - r38
     - r40
   * - die
     - 58.644 x 147.420 um
     - 58.644 x 147.420 um (8,645 um2, goal 8,700)
   * - global route after repair: usage, overflow
     - 0
     - 35.3%, 0
   * - route stage setup core / rx / tx (global-route parasitics)
     - not recorded
     - +9.8 / +23.3 / +220.4 ps
   * - routed and extracted, before the ECO stage: setup, hold
     - not recorded
     - -32.8 ps (rx), +14.3 ps
   * - after the ECO stage: setup core / rx / tx, hold
     - +12.8 / +10.1 / +153.4 ps, +5.7 ps
     - +42.0 / +7.1 / +233.0 ps, +14.3 ps
   * - nets rerouted by the ECO stage, detailed-route markers
     - 13, 0
     - 6, 0
   * - cells, cell area
     - 41,269, 5,909.3 um2
     - 41,285, 5,909.1 um2

Stage times on eight threads: synthesis 30 s, global placement 87 s, placement 62 s, clock 100 s,
route 1,488 s, ECO 1,309 s, finish 44 s, the three timing views about 28 s each (55 minutes in all).

The ECO stage changed six nets and still took 22 minutes, because the detailed router routed the
whole lane again. A scratch session on a copy of the route stage's database found why: after
``global_route -start_incremental`` and ``-end_incremental`` in a new session, 27,831 of the 41,572
routed nets had lost their detailed wires (13,743 kept them), so the router had most of the lane to
route from its guides. With the guides of the nets that kept their wires cleared, the 0th iteration
still ran at the pace of a full route and was stopped after 3.5 minutes. A session that repairs
without the incremental router stopped in the resizer (signal 11 in
``GlobalRouter::getPinGridPositions`` from an unbuffer move). The replaying ECO stage that follows
from this is described in the record of r41.

Sign-off
--------

``signoff run signoff/pcs_lane.toml -j 3`` on r40 (32 minutes)::

   PASS  lvs          7 of 7 items passed, 111 s
   PASS  slack        36 of 36 items passed, 397 s
   PASS  ir           2 of 2 items passed, 1264 s
   PASS  routing      6 of 6 items passed, 1511 s
   PASS  drc          3 of 3 items passed, 1845 s
   FAIL  bench        16 of 17 items passed, 1198 s
         fail run/test=resets: BENCH FAIL 11107000 ns tx lane 5 sent 00000000000000000000000000000000
         after resuming, expected 9117f956a6287f75868935cd86b74fca
   SIGNOFF FAIL pcs_lane (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim

Every physical check passes (setup +7.1 ps, hold +9.1 ps over modes and corners, die 8,645.3 um2
against the 8,700 um2 goal, 18.9 mW). The lane is tested through the top's bench, and that run used
the bench of the reset work while it was being written. Its resets run found that a lane whose tx
side is reset alone underflows its transmit FIFO (design review R-7); coverage, mutants and the
gate-level runs stop on it. The lane's own checks (``scripts/run_checks.sh pcs_lane``) pass but
the new timing-model check, which finds the model's clock-to-output up to 46.7 ps early at SS.
