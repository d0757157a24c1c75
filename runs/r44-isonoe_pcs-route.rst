r44: the top on the r43 lanes, with detailed routes in their own session
=========================================================================

The top was built from synthesis on the routed lanes of r43 (``LANE_VIEWS=final``) with the flow
of commit fc12bb5: the detailed routes in a session of their own (r42), the ``test_mode`` delay
chain ahead of the gates' test enables, and channels of 1.350 um. It ran as ``make
views-isonoe_pcs THREADS=7 CPUS=8-14 LANE_VIEWS=final`` in a separate build folder, with the lane's
views held (``-o``), and from the ECO stage on with 14 threads.

Attempts
--------

Two earlier starts were stopped. With leaf clusters of 10 sinks within 18 um (to cut the clock-pin
slew of r41) the clock stage's global route gave up the non-default rule of a spine net and had not
ended after 20 minutes::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_core_spine8_tap1_net

The clusters went back to 12 within 25 um. The clock stage's global route then stopped at the same
point for 15 minutes. The r43 lane is one site wider (58.698 um, for its 616 output buffers), and
the lanes stand on a 0.432 um pitch, so the 0.9 um channel setting left channels of 0.918 um
instead of 0.972. With the setting at 1.35 the channels are 1.350 um and the clock stage took
424 s. The outline is 485.946 x 193.860 um (94,205 um2, 2.51:1).

The ECO stage, with repair on, inserted 38 slew buffers and 2,782 hold buffers (5,622 nets lost
their wires). Its detailed router, routing most of the top again, stopped in its third iteration::

   [ERROR DRT-1231] Pin g_deskew\[3\].u_deskew_lane/previous_count\[4\]$_DFFE_PP_/SI does not have
   access point

The top's ECO stage was set back to reporting only, and make built the finish stage and the views
from the routed database.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure (flow, SS and FF)
     - clock stage
     - global route
     - after repair
     - routed, extracted
   * - setup core / rx / tx
     - +41.1 / +7.0 / +67.4 ps
     - -63.7 / -34.7 / +91.3 ps
     - +2.2 / -17.6 / +53.3 ps
     - -65.1 / -26.2 / +38.2 ps
   * - hold
     - +10.7 ps
     - -68.2 ps
     - -13.2 ps
     - -46.2 ps (TNS -14,448 ps)
   * - cells, cell area
     - 36,569, 5,339.6 um2
     -
     - 37,313, 5,439.9 um2
     - 37,313
   * - overflow, detailed-route markers
     -
     -
     - 0 (17.7% usage)
     - 0

The routed DEF now holds the detailed router's patches, and the GDS stream gave none of the
"Joining path" warnings that went with r41's 41 lost M2 pieces. The core clock at the register
pins, lane pins at the pin, spans 301.7 to 589.3 ps at SS extracted. The extracted trunk
(``scripts/trunk_arrival.tcl``) reaches the gates at 88.7 to 108.0 ps at SS (19.3 ps apart) and
52.3 to 64.0 ps at FF (11.7 ps), as in r41, and passes. Stage times: clock 424 s, global route and
repair 464 s, detailed route 3,319 s on seven threads.

Sign-off
--------

``signoff run signoff/isonoe_pcs.toml -j 10 --record`` on r44::

   PASS  bench        32 of 32 items passed, 451 s
   PASS  coverage     3 of 3 items passed, 379 s
   FAIL  gatesim      24 of 25 items passed, 534 s
         fail pending/*: nothing fails under the pending row isonoe_pcs:gatesim: remove the row
   FAIL  routing      5 of 6 items passed, 544 s
         fail pending/*: nothing fails under the pending row isonoe_pcs:routing: remove the row
   FAIL  lvs          7 of 8 items passed, 681 s
         fail pending/*: nothing fails under the pending row isonoe_pcs:lvs: remove the row
   FAIL  ir           1 of 2 items passed, 762 s
         fail drop/VSS: 2.077 % (at most 2), 14.5 mV at u_lane7 (455.291, 74.25)
   OPEN  slack        36 of 42 items passed, 160 s
         fail setup/func/SS: -0.063983 ns, scan_in[109] to u_lane7/scan_in[9]; 21 of 15695 endpoints miss
         fail output_setup/func/SS: -0.026241 ns, u_lane7/scan_out[1] to scan_out[101]; 3 endpoints
         fail hold/func/FF: -0.046158 ns, u_lane0/lane_rx_data[39] to
              g_deskew[0].u_deskew_lane/u_sram_low/u_ram/wdata_in[39]; 734 of 15632 endpoints miss
   OPEN  electrical   6 of 13 items passed, 157 s
         fail slew/func/SS: 32 pins over; worst wire739/A 0.4364 ns (at most 0.32)
   OPEN  clocks       11 of 16 items passed, 1266 s
         fail slew/func/TT: 156.37 ps (at most 60), u_codeword_check/g_column[2].u_column/group[20]$_DFF_P_/CLK;
              120 of 6039 pins over
         fail port_skew/func/SS/core: 0.079023 ns (at most 0.047059); 27 of 2069 port registers over
   OPEN  drc          3 of 4 items passed, 1764 s
         fail rule/M5.AUX.3: 2 of 'M5 may not bend' at (57.42, 150.06) in isonoe_pcs, (57.54, 150.06)
   FAIL  levels       1 of 2 items passed, 0 s
         fail pending/*: nothing fails under the pending row isonoe_pcs:levels: remove the row
   SIGNOFF FAIL isonoe_pcs (not signed off): 18 passed; failed: gatesim, routing, ir, lvs, levels,
   record; open: drc, slack, clocks, electrical, sdc, goals

The run took about 30 minutes. The routing read-back, lvs, the gate-level runs and the level check
pass, so their pending rows go, and the drc deck reads 2 markers where r41 read 27,430. The record
check wrote the run's figures to ``runs/signoff.csv``. Scan-shift hold
at SS, -98.6 ps at the regional gates in r41, passes with the delay chain. What fails is the
timing that the ECO stage was to repair, the slew on 32 pins, and a new static drop of 2.077% on
VSS at lane 7. The clock-pin slew at TT (156.4 ps on 120 pins of the codeword check) and the
north port registers' skew are worse than r41's and not yet traced.

The project's own checks on r44 (``scripts/run_checks.sh isonoe_pcs``): flat core insertion 472.9
to 630.3 ps (over the 600 ps limit, r41 574.3 ps) with 157.4 ps of skew, flat func setup -83.5 ps
and hold at FF -63.0 ps, scan-shift hold at SS -8.9 ps (r41 -155.8 ps), idle power 6.8% (quiet
20.994 mW against 306.967 mW), lane clocks, Gray bounds, SLVT share (16.1%) and port buffers pass,
utilization 33.0%.
