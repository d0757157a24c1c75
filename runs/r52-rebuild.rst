r52: both levels rebuilt on a new build machine
===============================================

The build machine was replaced, so both levels were built again from commit 4cfebe3, the lane with
``make views-pcs_lane`` and then the top with ``make views-isonoe_pcs``, seven threads on CPUs 0 to
6. The flow is 077578d's (r49's). The only change is in the functional mode's constraints, where the
scan inputs are a false path for setup (below). Both levels then had their full sign-off runs and
the project's own checks.

Stage times on seven threads (s):

.. list-table::
   :header-rows: 1

   * - level
     - synth
     - place (gpl, scan, place)
     - clock
     - route stage (global, detailed)
     - ECO, its detailed route
     - trim, its detailed route
     - finish, GDS, views
   * - pcs_lane
     - 25
     - 117
     - 70
     - 1,042
     - 49, 1,221
     - 30, none
     - 57
   * - isonoe_pcs
     - 31
     - 265
     - 916
     - 409, 2,312
     - 64, 3,049
     - 56, 1,980
     - 101

The lane
--------

The lane's routed wire length is 175,393 um, 2.6% over r48's 170,943 um and within 0.1% of r43's,
so the first sign-off run failed the record alone. A second run with ``--record`` on the same
databases ended ``SIGNOFF PASS pcs_lane`` with setup +7.6 ps, hold +9.2 ps and 19.03 mW. Its own
checks pass except the timing model, whose clock-to-output lies up to 4.62 ps from the routed lane
at SS (83 of 1,816 arcs over 2 ps), and all 12 chains shift.

The top
-------

.. list-table::
   :header-rows: 1

   * - point (flow extraction after detailed routes)
     - setup core
     - hold
     - slew misses
     - note
   * - global route, after repair
     - -10.1 ps
     - -23.2 ps
     -
     - overflow 0 (r49: +0.4 ps, -4.1 ps)
   * - routed
     - -69.5 ps
     - -55.8 ps (TNS -11,583.6 ps)
     - 52
     - 0 markers
   * - after the ECO's full detailed route
     - -54.8 ps
     - -0.5 ps
     - 0
     - 43 slew and 2,384 hold buffers; 1 marker
   * - after the trim's detailed route
     - -14.7 ps
     - -4.6 ps
     - 0
     - 8 slew buffers, 13 resized, 43 hold buffers, 130 nets; 1 marker

The flow's worst setup paths after the ECO are the scan inputs into lanes 6 and 7 (-54.8 ps at
``u_lane7/scan_in[8]``), which the flow's own mode still times at the functional clock; the worst
other core path read -6.6 ps (``u_reg_bus/bus_rdata[7]``).

The recorded sign-off run ended ``SIGNOFF FAIL``:

.. list-table::
   :header-rows: 1

   * - check
     - r49
     - r52
   * - slack
     - setup -14.2 ps (3, ``scan_in`` into lane 6), hold passes
     - setup -21.7 ps on 1 (``u_lane7/scan_out[4]`` to ``scan_out[104]``); hold -4.6 ps at FF on 27
       (``u_lane5/lane_rx_data[64]`` to a deskew SRAM's ``wdata_in``)
   * - clocks
     - slew 91.5 ps at TT on 11 pins, port skew 49.0 ps on 5
     - slew 59.9 ps at TT, passes; port skew 49.6 ps at TT and 53.0 ps at FF on 24 north port
       registers, against 47.1 ps
   * - electrical
     - 1 pin at SS, 17 at FF
     - passes but for the port-buffer item
   * - routing
     - 14 M6 spacing markers at the trunk
     - 2 opens (``core_trunk_east_net``, ``core_trunk_lanes45_net``), 18 M6 and 3 M7 spacing
       markers on trunk and spine nets, 4 M6 minimum-area markers, 1 M3 spacing marker at a
       deskew SRAM
   * - parasitics, lvs
     - pass
     - fail on the same two open trunk nets
   * - crossings
     - passes
     - 96 unlisted crossings (the new false path made the scan inputs asynchronous); passes
       with the entry of commit d44f4bf, run alone on the same databases
   * - ir
     - VSS 1.211%
     - VSS 1.213% (8.49 mV), passes
   * - drc, bench, coverage, mutants, gatesim, lvs of r49
     - pass
     - pass (lvs fails on the two opens)
   * - levels
     - passes
     - failed, since the lane's first run had failed on the record; the lane's recorded run passes

The project's own checks: the trunk arrival passes (88.7 to 90.4 ps at SS, 1.7 ps apart; r49:
21.0 ps), the scan input check passes on the routed netlists (112 ports, 112 SI pins), all 112
chains shift, idle power 6.7%, utilization 33.8%, SLVT 15.4%. The flat core insertion is 463.0 to
624.0 ps (skew 161.0 ps), latest at a deskew SRAM's write clock. Flat timing did not run: each of its
four sessions stopped on the partly annotated trunk net ``core_trunk_east_net``.

Causes traced on r52
--------------------

**The trunk's opens and markers come from the ECO's full reroute.** The ECO destroys every signal
net's wires, the trunk's wide-rule nets too, and routes them again from their guides. A bare check
of the route stage's database over the trunk row and the north strip finds no M6 marker on a trunk
or spine net. After the ECO's detailed route the ends of ``core_trunk_lanes01_net`` and
``core_trunk_lanes45_net`` at the trunk buffers are M6 notches (Min Width, Rect Only and a short),
and in the final database both nets around ``core_trunk_delay4`` are open. r49's 14 M6 markers lay on
the same nets. The wide-rule nets also carry the double spacing of their rule, 0.064 um, where the
technology LEF's spacing table asks 0.072 um beside any wire wider than the minimum, which is what
the routing check reads at the spine and trunk nets.

**The trunk spread of r49 came from the clock stage's branch balancing.** The clock stage adds trunk
delay buffers to early branches on global-route estimates. In r52 it put one on every branch, and the
extracted spread is 1.7 ps. r49's pattern (pairs 2-3, 6-7 and the middle three about 20 ps late)
fits one BUFx16f on three of the five branches; r49's database was not kept, so that was not checked. The estimate and the extraction disagree on the trunk:
the global-route estimate divides the resistance of the triple-width rule by three, while the
extraction rules hold one width a layer and charge the minimum width's resistance (core_trunk_root_net
1,910 ohm estimated, 4,368 ohm extracted).

**The top's region trees come out later than matched.** The clock stage matched every tree to
487.8 ps on global routes. Extracted after the route stage, the lanes' trees read 498 to 507 ps, and
the spine taps of the deskew, check and transmit distribution regions 515 to 564 ps. Per level, the
trunk adds 16 ps and the spine roots and branches up to 11 and 10 ps from the resistance above, the
route stage's fresh global route gives the spines M7 detours (+6 to +28 ps a tap), and detailed
routing takes some mid-tree nets down to M4 and M5. Leaf, lift and match nets agree within 3 ps.
This is the flat core insertion of 624.0 ps (``g_deskew[0]`` write clock, on a 215 um net with 21
loads and 284 ps of slew), the hold misses from lane outputs into the deskew SRAMs, and the north
port skew.

Changes
-------

* Scan inputs (commit 4cfebe3): in the functional mode, with ``scan_en`` held at 0, every scan
  input is a false path for setup, proven by ``scripts/check_scan_inputs.tcl`` on both netlists.
  r49's only setup miss was ``scan_in[97]`` into lane 6. Their hold stays timed, and the scan shift
  mode times them at 3.0 ns. The sign-off then took them as asynchronous inputs, and the crossing
  entry of commit d44f4bf names them static.
* ECO (r53, below): the trunk's wide-rule nets keep the route stage's wires through the full reroute.

Not run: flat timing (stopped on the open trunk nets).
