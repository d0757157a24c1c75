r41: the top on the r40 lanes with spines, register stages and the new outline
==============================================================================

The top was built from synthesis on the routed lanes of r40 (their abstract and timing views
through every stage, ``LANE_VIEWS=final``) with
``make views-isonoe_pcs THREADS=8 CPUS=0-7 LANE_VIEWS=final``. It takes every change made since r39:

* the register stage on each broadcast to a lane and on its answer (``u_lane_stage0`` to
  ``u_lane_stage7``), placed by the timing-driven placer;
* the outline of fp-b: lanes two rows above the die edge with the row under them cut, channels of
  0.972 um (5.724 um between lanes 3 and 4), the north pins above each lane's logic column and an
  8 um band, 483.300 x 193.860 um;
* M5 straps of 0.216 um at 2.7 um (ir-a);
* spines for the deskew, check and transmit gates, with each tap's tree levelled and matched on its
  own, leaf clusters of 12 sinks within 25 um, and the trunk at triple width;
* a route stage that keeps its one global route through repair by incremental routing;
* the port budgets on the lane clocks written from the die pin (sdc-a).

The first attempt took ir-a's M7 straps at 5.4 um as well. Its clock stage's global route, which
holds the trunk, the spines and the upper tree levels to M6 and M7, gave up the non-default rule
of two spine nets to reduce congestion and was still in its extra iterations after 20 minutes::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: core_spine9_west_net
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_core_spine9_tap3_net

It was stopped, M7 went back to 10.8 um, and the run started again from synthesis; the same clock
stage then took 251 s. A second copy of the run with the r39 grid on M5 as well reached the same
point in the same time and was stopped.

Clock trees
-----------

The clock stage's table at SS on its global routes (``build/isonoe_pcs/clock.txt``), with each
lane's registers taken at the middle of its own latency (171.1 to 201.1 ps in the lane's SS view)::

   latency at the slow corner after matching to 480.1 ps, global routes
   gate or tap                           sinks      min     mean      max
   0 (lane 0)                                1    490.8    490.8    490.8
   3 (lane 3)                                1    473.2    473.2    473.2
   core_spine8_tap1                        670    450.0    480.1    534.7
   core_spine8_tap2                        421    472.9    491.7    542.9
   core_spine10_tap1                       518    488.8    497.4    522.3
   core_always_on_tap                      149    465.0    469.2    472.3
   trunk: latest 191.8 ps, spread 14.1 ps (global routes)

Every core register and SRAM clock pin of both levels falls between 450.0 and 542.9 ps on these
routes, against 622.6 ps at a deskew SRAM in r39. The hold repair of the clock stage inserted
6,376 buffers, against 9,760 in r39.

.. list-table::
   :header-rows: 1

   * - core clock at the register pins (all 5,955, lane pins at the pin), SS
     - min
     - mean
     - max
   * - clock stage, placement estimates after repair
     - 290.1 ps
     - 452.2 ps
     - 507.4 ps
   * - route stage, its global route
     - 276.4 ps
     - 438.3 ps
     - 494.8 ps
   * - route stage, after repair on incremental routes
     - 276.6 ps
     - 438.3 ps
     - 497.8 ps
   * - route stage, detailed routes extracted
     - 278.6 ps
     - 462.5 ps
     - 533.5 ps

The repair kept the trees within 3 ps, which the route stage of r39 lost with its second global
route. From global routes to extracted detailed routes the mean rose by 24 ps and the latest pin
by 36 ps. The extracted trunk (``scripts/trunk_arrival.tcl``) reaches the gates at 88.7 to 108.0 ps
at SS (19.3 ps apart) and 52.3 to 64.0 ps at FF (11.7 ps), and passes.

Route
-----

.. list-table::
   :header-rows: 1

   * - figure (SS and FF)
     - clock stage
     - route stage, global route
     - after repair
     - routed, extracted
   * - setup core / rx / tx
     - +51.1 / +19.9 / +65.6 ps
     - -157.0 / +4.4 / -99.5 ps
     - -45.3 / +4.6 / +4.8 ps
     - -69.4 / -6.0 / +10.6 ps
   * - hold
     - +11.1 ps
     - +0.7 ps
     - +7.6 ps
     - -34.5 ps (TNS -5,103.5 ps)
   * - cells, cell area
     - 38,139, 5,449.1 um2
     -
     - 38,535, 5,520.7 um2
     - 38,535
   * - overflow, detailed-route markers
     -
     -
     - 0 (17.6% usage)
     - 0

The step from the clock stage to the route stage's first global route is in the data paths: the
clock stage times them on placement estimates, and the global routes took 208 ps off the
worst core slack (from +51.1 to -157.0 ps), while the trees moved by 14 ps. Stage times on eight threads: synthesis 39 s,
global placement 119 s, placement 196 s, clock 251 s, route 2,428 s, finish 74 s, GDS 13 s,
views 33 s.

The ECO stage reported only (``flow/eco.tcl`` with repair off). A replaying ECO stage was tried
on this run's databases and not kept: it repaired on the incremental router, wrote the changed cells
as a patch, and applied the patch to a fresh copy of the routed database, where only the nets that
the patch touched lost their wires. On the r40 lane it changed 5 cells and 9 nets, against the
27,831 nets whose wires the repair session's router had dropped, and the detailed router was given
guides for those nets and the nets of the cells around them only (632). It still walked the whole
lane in each iteration and held 25 markers through four iterations, and was stopped. Its first run
on this top (732 hold buffers, 3,235 cells and 5,498 nets) was stopped by mistake in its detailed
routing. A second attempt ran the lane's ECO stage with repair on, which reroutes the whole design
in the detailed router, on a copy of this run's routed database (six threads): it inserted 34 slew
buffers and 1,427 hold buffers, resized 32 cells, and the detailed router stopped in its first
iteration on ten nets whose pins its guides did not reach::

   Error: u_deskew_control/_2057_ 2 pin not visited #guides = 11
   Error: checkConnectivity break, net bus_req

The sign-off run below is on the database without ECO changes.

Sign-off
--------

``signoff run signoff/isonoe_pcs.toml -j 8`` on r41 (about 27 minutes)::

   OPEN  slack        35 of 42 items passed, 82 s
         fail setup/func/SS: -0.058373 ns (at least 0), scan_in[108] to u_lane7/scan_in[8]; 12 of 15695 endpoints miss
         fail hold/func/FF: -0.034505 ns (at least 0), u_wake_sequencer/lane_lag[0][15]$_SDFFCE_PN0P_/QN to
              u_tx_distribution/lane_tx_data[398]$_SDFF_PN0_/SI; 566 of 15632 endpoints miss
         fail hold/scan_shift/SS: -0.098636 ns (at least 0), test_mode to u_core_trunk/g_region[0]...u_icg/SE
   OPEN  clocks       14 of 16 items passed, 787 s
         fail slew/func/TT: 66.638 ps (at most 60), u_lane_stage7/cfg_rdata[18]$_DFF_P_/CLK; 16 of 6039 pins over
   FAIL  ir           2 of 3 items passed, 757 s
         fail pending/*: nothing fails under the pending row isonoe_pcs:ir: remove the row
   OPEN  drc          1 of 11 items passed, 1633 s
   FAIL  goals        3 of 4 items passed, 0 s
         fail die_area_um2: 93693 (at most 85000)
   SIGNOFF FAIL isonoe_pcs (not signed off): 15 passed; failed: bench, coverage, mutants, gatesim, ir,
   levels, goals; open: routing, drc, lvs, slack, clocks, electrical, sdc, record

The static drop passes at the top for the first time, so its pending row goes. The worst core path
of r39 (the register bus to lane 7's ``cfg_write``, -118.3 ps) is gone: the register stages have
+152.9 ps or more at every stage pin. The clock-pin slew at TT fell from 330.7 ps on 512 pins to
66.6 ps on 16, all on register-stage flops that the placer spread along the strip. What misses now
is hold at FF on the transmit distribution's scan paths and in scan shift, left for an ECO stage,
and a setup path from a scan input into lane 7.

The layout checks read more than the database holds. The drc check found 40,000 markers in the
north strip and along the lanes' top edge (V1.M2.EN.2 25,273, M5.AUX.3 13,328, M3.S.6 1,876), lvs
found the lane "not drawn as in its library" and 41 wires missing from the GDS, and the routing
check's read-back of the routed wires 21,000 markers (Min Area on M2 15,333), while the detailed
router had ended with none. The GDS held the cause of the first two: the lane's layout brings
generated via cells under the same names as the top's own (``VIA_VIA23_1_3_36_36`` and seven
more), five of them with other shapes, and the stream read both into one layout, which merged each
pair into one cell. The stream now renames the top's vias where a block's layout brings the name
(commit 2ba8a1d). With r41 streamed again, lvs matches every cell and connection::

   OPEN  lvs          6 of 7 items passed, 359 s
         fail gds/wires: 41 wires, vias or pins of the database are missing from the GDS: on M2 at
         80.934 159.993 um, ...
         note: traced to their pins, and not checked inside: pcs_lane

The 41 pieces match the stream's 42 warnings "Joining path (or parts of it) because of short-edged
begin or end segments" on M2, which are not yet traced. On the restreamed GDS the drc check
(``--only lvs,drc``, 28 minutes) lost the 13,328 M5.AUX.3 and 316 M4 spacing markers that came from
the merged vias, and keeps 27,430 markers, nearly all V1.M2.EN.2 (25,273) and corner spacing on M3
(1,876) and M2 (264). They lie in every lane's logic column of the north strip, where the top's
cells stand, with a few hundred in each 20 um column of the windows checked. The routing
check's read-back of the database finds corner-spacing markers in the same places, so these are in
the routed wires themselves, which the detailed router, working to the technology LEF's rules,
reported clean. They are not yet traced. r39 showed none of these rules on its sampled windows. The
markers sit on signal vias next to the rails, not on the grid's via stacks; of r41's changes the
M5 straps at twice the density and the route stage's incremental global routes both reach these
layers, and the next run should tell them apart.

The project's own checks on r41 (``scripts/run_checks.sh isonoe_pcs``):

.. list-table::
   :header-rows: 1

   * - check
     - r39
     - r41
   * - core insertion and skew across the hierarchy, SS
     - up to 622.6 ps
     - 443.3 to 574.3 ps, skew 131.0 ps (fails the 100 ps skew)
   * - flat timing
     - setup -141.0 ps, hold -56.8 ps at FF
     - setup -90.4 ps (10 endpoints), hold -58.5 ps at FF (1,014), scan shift hold -155.8 ps at SS
   * - idle power, quiet against workload, SS
     - 6.3% (r37)
     - 6.8% (20.617 mW against 303.161 mW)
   * - shift through every chain of the routed netlists (``scripts/scan_shift.sh isonoe_pcs``)
     - not run
     - passes, 112 chains (the top's 16 and the lanes' 96)
   * - utilization, SLVT share, port buffers, lane clocks
     - 23.7%, 16.3%, pass, pass
     - 34.5%, 15.6%, pass (2,324 and 2,119), pass
