r65: r64's routed ECO database through the trim of commit 7055bf1
=================================================================

r64's sign-off run failed one electrical item that r63's had passed: the route with the trunk
clearance left g_deskew[0].u_deskew_lane/_1019_/A at 0.3269 ns of slew at SS, against 0.32 ns (the
flow's own count after that route was one slew miss). The trim of commit 7055bf1 adds a pass for
pins over their slew limit: the cell that drives the pin takes the next faster flavor, kept where
its output keeps the hold guard and the slew falls. It keeps every footprint and wire, like the
trim's other passes.

r65 ran that trim (three threads) on r64's ECO database (``eco.odb`` of r64, routed at commit
5b7ce14), then finish, GDS and views. The trim's log::

    trim: 2176 port registers, 28.8 ps from the mean arrival (guard 46.1 ps)
    trim: 32 endpoints under the hold target of 2.0 ps
    (ten clock buffers to a faster flavor, six up the spine8 tap1 tree, as in r63)
    trim: g_deskew\[0\].u_deskew_lane/place3226 to BUFx2_ASAP7_75t_SL for
          g_deskew[0].u_deskew_lane/_1019_/A (326.9 to 296.1 ps)
    trim: 11 endpoints under the setup target of 2.0 ps
    trim: port registers 30.6 ps from the mean arrival, mean 2.7 ps earlier at SS and 0.9 ps at FF
    trim: hold left at u_lane3/scan_in[0] -3.4 ps
    trim: worst hold 2.96 ps at u_lane_stage3/cfg_rdata[13]$_DFF_P_/SI

The line left is the trim's own reading with the 16 ps it adds to an input port's path. Flow
timing after the trim: setup +2.3 ps on core, +8.2 ps on rx, hold +3.0 ps; no slew miss; 37,226
cells, 16.3% SLVT.

The full sign-off run (``signoff run signoff/isonoe_pcs.toml -j 5 --record``, at commit 7055bf1's
tree, on five cores) ended SIGNOFF OPEN: 25 checks
pass, and routing, electrical, sdc and goals fail only on their pending rows.

.. list-table::
   :header-rows: 1

   * - check
     - r63
     - r64
     - r65
   * - slack
     - setup +6.4 ps, hold +1.43 ps
     - setup +8.2 ps, hold +2.96 ps
     - passes: setup +8.2 ps at SS, hold +2.96 ps at SS and +3.47 ps at FF, every item of both
       modes at every corner
   * - clocks
     - passes; port registers 29.9 ps from the mean
     - passes
     - passes: clock-pin slew at most 54.6 ps, port registers 30.6 ps from the mean (47.06 ps)
   * - routing
     - 400 M6 and 28 M7 spacing markers
     - 54 M6 and 8 M7
     - 54 M6 and 8 M7, the same markers as r64 (pending); no open net
   * - electrical
     - port buffers (tool)
     - port buffers (tool); one pin at 0.3269 ns against 0.32
     - port buffers (tool, pending); pin slew and capacitance pass
   * - sdc, goals
     - limits misstatement; outline 94,205 um2
     - the same
     - the same (pending); in scan shift ``test_mode``'s lane-clock budgets still read from the
       die pin at the top, as ``at_mean_arrival`` finds no register on a lane clock there
   * - drc, lvs, parasitics, ir (VSS 1.21%, 8.49 mV), bench, coverage, mutants, gatesim, power,
       crossings, rtl, equiv and the rest
     - pass
     - pass
     - pass

The project's checks on r65's final database (``JOBS=3 scripts/run_checks.sh isonoe_pcs`` at the
same tree, ``scripts/scan_shift.sh isonoe_pcs``, ``scripts/trunk_arrival.tcl`` with the finish
stage's parasitics) all pass: flat timing in both modes at SS and FF, core insertion 496.8 to
571.6 ps and skew 74.8 ps, lane clocks (rx 246.6 to 289.7 ps, 43.1 ps), utilization (32.8%), SLVT
share (16.3%), idle power (6.7%, 20.640 mW against 306.400 mW), Gray bounds, scan inputs, port
buffers, the shift of all 112 chains and the trunk (171.6 to 180.6 ps at SS, 9.0 ps apart; 113.0
to 126.9 ps at FF, 13.9 ps apart). The unit picture drawn from r65 is the same file as r63's: the
two differ in wires and threshold flavors only.
