r64: r62's ECO database routed again with the first trunk clearance
==================================================================

Cause of the spacing markers
----------------------------

r63's sign-off run read 400 M6 and 28 M7 spacing markers, each between a trunk or spine wire
(three tracks wide, 0.096 um) and a wire on the next free track, 0.064 um away, where the LEF's
spacing table asks 0.072 um beside a wire wider than 0.033 um. The detailed router had reported no
violation on the same wires. Its checker was run on r63's final database over (30-64, 149-151) um
in four ways: as the database stands, with the guides taken off, with every net's wire type set to
routed, and with the routing layers opened to the top: no marker in any. With every wire taken off
and read back from the sign-off's own net DEF, the same window read 15 markers, the ones the
sign-off reports. A round trip through the flow's own DEF writer, which writes the trunk's wires as
paths of the rule's width with no patch, read none. So the router holds a rule wire's neighbors to
the rule's spacing, while the sign-off, which writes the wide wires with patches, checks them as
plain wide shapes against the table. Raising the rule's spacing to the table's figure (r56, r61)
had not moved the router either.

The change (commit 5b7ce14)
---------------------------

``flow/trunk_clearance.tcl``, called by ``flow/detail_route.tcl`` before the route and again before the
database is written: obstructions block the track beside each wide trunk wire while the router
works, so every wire on it breaks an obstruction (a short in the router's own check) and is routed
again; the obstructions are removed afterwards. In this first version a band was left out wherever
it came within the table's spacing of any trunk shape, and a via counted as a square as wide as the
rule's wire. Checked on r63's trim database over (30-64, 149-151) um before the run: 14 markers,
each a short between an obstruction and one of the wires the sign-off had flagged there, none
against a trunk net.

Run
---

r64 routed r62's ECO database (`eco_global.odb` of commit a064922) again with the clearance, on 10
threads (39 minutes; 531 obstructions beside 24 trunk nets; 16,065 violations at the first
iteration against r62's 15,554, none after the ninth), then the trim of commit 4584ee0, finish, GDS
and views.

Flow timing after the route: setup core -23.4 ps, rx -17.5 ps, hold -18.4 ps, one slew miss
(r62: -29.0, -7.7, -21.2 ps, none). After the trim: setup +2.3 ps or better, worst hold 2.96 ps;
port registers 30.6 ps from the mean arrival.

Sign-off (``signoff run signoff/isonoe_pcs.toml -j 8 --record``, in the run's own checkout) ended
SIGNOFF FAIL: 25 checks pass.

.. list-table::
   :header-rows: 1

   * - check
     - r63
     - r64
   * - slack
     - setup +6.4 ps, hold +1.43 ps
     - setup +8.2 ps, hold +2.96 ps (every item of both modes, every corner)
   * - clocks
     - passes; port registers 29.9 ps from the mean
     - passes; clock slew 54.6 ps, port registers 30.6 ps from the mean
   * - routing
     - 400 M6 and 28 M7 spacing markers
     - 54 M6 and 8 M7: between two spines two tracks apart (spine9_root and spine10_root around
       (147-160, 180.4) um), beside the trunk's vias, and at wire ends, all where a band had been
       cut
   * - electrical
     - port buffers (tool)
     - port buffers (tool); slew: one pin, g_deskew[0].u_deskew_lane/_1019_/A, 0.3269 ns against
       0.32 at SS, which the route made
   * - drc, lvs, parasitics, ir (VSS 1.21%), bench, coverage, mutants, gatesim, power, crossings
     - pass
     - pass

The project's checks on r64's final database (``JOBS=2 scripts/run_checks.sh isonoe_pcs`` at
commit 01ff141, ``scripts/scan_shift.sh isonoe_pcs``, ``scripts/trunk_arrival.tcl`` with the finish
stage's parasitics) all pass: flat timing in both modes at SS and FF, core insertion 496.8 to
571.6 ps and skew 74.8 ps, lane clocks, utilization (32.8%), SLVT share (16.3%), idle power (6.7%),
Gray bounds, scan inputs, port buffers, the shift of all 112 chains, and the trunk (171.6 to
180.6 ps at SS, 9.0 ps apart; 13.9 ps at FF).

What followed: the clearance's bands were cut only within the layer's own spacing of a trunk
shape, with vias read at their real metal and bands beyond each wire's end (commit d03841f), and
the trim took a driver of a pin over its slew limit to a faster flavor (commit 7055bf1; on r64's
ECO database it takes _1019_/A to 296.1 ps). r65 is r64's routed ECO database through that trim;
r66 routed with the new bands and was stopped (``runs/r66-isonoe_pcs-eco.rst``).
