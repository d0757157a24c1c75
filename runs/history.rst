Build history
=============

Release 1.0
-----------

Release 1.0 is commit 392e66f. It was built and checked as r48 by one command from a clean clone
with an empty build folder (``runs/r48-release.rst``)::

    make signoff THREADS=7 CPUS=0-6

The run took 3 hours 56 minutes and make ended with status 2, because the top is not signed off.
The release was made from these databases although the top is not signed off.

.. list-table::
   :header-rows: 1

   * - check
     - verdict in the release run
     - note
   * - ``signoff run signoff/pcs_lane.toml``
     - SIGNOFF FAIL on record only
     - wire length 170,943 um against r43's recorded 175,369 um (2.5%); every other check passes
   * - ``signoff run signoff/isonoe_pcs.toml``
     - SIGNOFF FAIL
     - failed: levels (the lane's run above) and record (setup and hold moved from r44's); open:
       ir, drc, slack, clocks, electrical, sdc, goals
   * - ``scripts/run_checks.sh pcs_lane``
     - fails on the timing model
     - utilization 69.1%, SLVT 24.5%, lane clocks and Gray bounds pass
   * - ``scripts/scan_shift.sh pcs_lane``
     - pass
     - 12 chains
   * - ``scripts/run_checks.sh isonoe_pcs``
     - fails on flat timing and core skew
     - setup -11.6 ps, hold at FF -25.1 ps, skew 106.7 ps; insertion, lane clocks, utilization,
       SLVT, idle power 6.8%, Gray bounds and port buffers pass
   * - ``scripts/scan_shift.sh isonoe_pcs``
     - pass
     - 112 chains
   * - ``scripts/trunk_arrival.tcl``
     - pass
     - 88.7 to 90.4 ps at SS
   * - ``scripts/four_state.sh``
     - pass
     -

Runs with ``--record`` on the same databases, the lane first and then the top, wrote the moved
figures to ``runs/signoff.csv`` in the commit after the release. The lane's run ended SIGNOFF PASS.
The top's ended SIGNOFF OPEN with its levels item passing, and every item left open was listed in
``signoff/pending``.

Builds r52 to r69
-----------------

The build machine was replaced, and both levels were built again as r52 from commit 4cfebe3, which
is the flow of 077578d with the scan inputs' false path. The lane was built with
``make views-pcs_lane`` and the top with ``make views-isonoe_pcs THREADS=7 CPUS=0-6``. Each level
then had ``signoff run --record``, ``scripts/run_checks.sh`` and ``scripts/scan_shift.sh``, and the
top also ``scripts/trunk_arrival.tcl``. The lane's first run failed only the record (wire length
175,393 um, 2.6% over r48's), and its recorded run ended SIGNOFF PASS. The top's recorded run ended
SIGNOFF FAIL, and its levels item failed because it read the lane's first run. The crossing entry
was added afterwards and checked alone on the same databases. ``runs/r52-rebuild.rst`` gives the
stages, the sign-off table and the causes. No single ``make signoff`` was run from a clean checkout
on this machine.

r53 to r55 ran the ECO again on copies of r52's routed top, stage by stage in separate build
folders, with the lane of r52. r53 kept the trunk's routed wires in the ECO's reroute, and its trim
stopped on DRT-1231 (``runs/r53-isonoe_pcs-eco.rst``). r54 added the matching of the core trees on
the extracted routes and a buffer at a far partition output, and its trim kept 952 routing markers
(``runs/r54-isonoe_pcs-eco.rst``). r55 moved the SRAM repeater one tree level up and ran with the
trim off through GDS and views. It had the full sign-off run with ``--record``,
``scripts/run_checks.sh``, ``scripts/scan_shift.sh`` and ``scripts/trunk_arrival.tcl``
(``runs/r55-isonoe_pcs-eco.rst``). Its ECO ran on six threads and r52's stages before it on seven,
so make, which uses one thread count for every stage, does not repeat r55's database exactly.

The commit after r55 changes the detailed-route stage (the LEF's spacing for the trunk's rule, and a
reroute from the guides after DRT-1231), which reruns the top from its route stage. r55's final
database was not made with it. r56 tried a trim without slew repair on r55's ECO database with that
route stage and had a partial sign-off run (``runs/r56-isonoe_pcs-trim.rst``). The lane was not
rebuilt with the ECO and detailed-route scripts of these commits. It has no partition, no tree
matching and met no DRT-1231, so those paths do not change it.

r57 to r63 ran on copies of r52's routed top (of r55's ECO database for r58 and r60) with the lane
of r52. Each was run by the stage runner of its record, on ten threads except r58 and r60 (four) and
r63's trim (three).

.. list-table::
   :header-rows: 1

   * - run
     - what was tried
     - record
   * - r57
     - the trunk's rule at the minimum width and triple spacing, stopped at the ECO's tree matching
     - ``runs/r57-isonoe_pcs-trunk.rst``
   * - r58, r60
     - the threshold-flavor trim on r55's ECO database
     - ``runs/r58-isonoe_pcs-trim.rst``, ``runs/r60-isonoe_pcs-trim.rst``
   * - r59
     - wider ECO margins
     - ``runs/r59-isonoe_pcs-eco.rst``
   * - r61
     - the flow's ECO with the leaf moves, its detailed route and the trim from r52's routed top,
       with a full recorded sign-off run; a trunk net came out open
     - ``runs/r61-isonoe_pcs-eco.rst``
   * - r62
     - r61's ECO database routed again without the trunk spacing raise
     - ``runs/r62-isonoe_pcs-eco.rst``
   * - r63
     - the trim of commit 4584ee0 on r62's ECO database, then finish, GDS and views, a full recorded
       sign-off run, ``scripts/run_checks.sh``, ``scripts/scan_shift.sh`` and
       ``scripts/trunk_arrival.tcl``
     - ``runs/r63-isonoe_pcs-trim.rst``

No single make from r52's routed top to r63 was run. r63's ECO stage ran at commit a064922, its
detailed route at 53a0586 and its trim at 4584ee0. The ECO and detailed-route scripts are unchanged
from those commits to 4584ee0, so the stages are the flow's at 4584ee0 up to the thread count.

r64 to r67 ran the same way on r61's copy of r52's routed top, from the ECO database of commit
a064922 that r62 and r63 used. r64 routed it again with the trunk clearance of commit 5b7ce14 (ten
threads) and ran the trim of 4584ee0, finish, GDS, views, a full recorded sign-off run and the
project's checks (``runs/r64-isonoe_pcs-eco.rst``). r65 took r64's routed ECO database through the
trim of commit 7055bf1 (three threads), then finish, GDS and views. It then had a full recorded
sign-off run at 7055bf1 (``signoff run signoff/isonoe_pcs.toml -j 5 --record`` on five cores),
``scripts/run_checks.sh``, ``scripts/scan_shift.sh`` and ``scripts/trunk_arrival.tcl``
(``runs/r65-isonoe_pcs-trim.rst``). ``runs/signoff.csv`` is r65's record. r66 routed the same ECO
database with the second clearance of commit d03841f and was stopped at 83 violations
(``runs/r66-isonoe_pcs-eco.rst``). r67 used the bands of commit 2039cc9 and was stopped at 58
(``runs/r67-isonoe_pcs-eco.rst``). Commits 03813be and 8ea0147 take the clearance back to r64's
bands, so the detailed-route stage of the final commit is r64's. No single make from r52's routed
top to r65 was run.

The trim of commit 7055bf1 changes only threshold flavors, so r65 keeps every routed wire of r64.
r65's full sign-off run ends SIGNOFF OPEN, and every item that fails is on the pending list. It
passes slack in both modes at every corner (setup +8.2 ps, hold +2.96 ps), clocks (clock-pin slew
and port-register skew), lvs, parasitics, drc, the static drop, the pin slew and capacitance limits,
the bench, coverage, mutants, gate-level runs, power and crossings. The project's own checks on r65
all pass, flat timing at SS and FF included. The top's own cells number 37,226 routed on r65,
against 39,449 on r52.

r68 was ``make signoff THREADS=7 CPUS=0-6`` from a clean checkout of commit af502f7, the first clean
build since r48 (``runs/r68-clean-build.rst``). The lane came out as r52's (wire length 175,398 um,
SIGNOFF PASS with the record passing). The top's first detailed route was killed when memory ran
out beside a crashed experiment, and on its rerun from the route stage the ECO stopped at the tree
matching (FLW-0044), because the clock stage's trunk came out 40 to 70 ps later than in r52's build.
r69 routed r62's ECO database with the trunk held as special nets (commit 640363f), which converged
and then crashed inside the router (``runs/r69-isonoe_pcs-eco.rst``); commit 35fba51 takes the
clearance back to r64's bands.

Closed items
------------

* The lane partition is signed off. Its recorded run on the rebuilt lane of r52 ended SIGNOFF PASS
  (r48 before it), and every physical, timing, bench, coverage, mutant and gate-level check passed.
* The bench found two design faults after the freeze, a reset of one lane's tx domain alone (design
  review R-7) and two ``LANE_CONTROL`` writes behind a closed rx gate (R-8). Both are fixed in the
  lane RTL. Every bench run passes at both levels, and the top's gate-level runs pass on r48 and
  r52.
* r41 left 27,430 drc and 21,000 routing markers at the top. The detailed routes are made in a
  session of their own since r42, and drc passes on r49 and r52.
* The top's ECO repairs on the extracted routes and routes every signal net again from its guide,
  which avoids the incremental router's DRT-1231 stop of r44 (r45). A trim stage then repairs the
  ECO's routed database once more and routes only the changed nets again (r50). On r52 the two took
  hold from -55.8 ps (2,384 hold buffers) to -4.6 ps in the flow.
* Scan-shift hold into the regional gates was -98.6 ps at SS on r41. A delay chain on
  ``test_mode`` closed it (r44).
* The static drop on VSS was 2.074% on r48. A second set of M6 straps over the lane row (r47)
  brought it to 1.213% on r52.
* Pin slew at the top was over the limit on 1 pin at SS and 17 at FF on r49, and on none on r52.
* The trunk spread was 21.0 ps on r49 and 1.7 ps on r52, because the clock stage's branch balancing
  put a delay buffer on every branch this time (``runs/r52-rebuild.rst`` gives the cause). On the
  finish stage's parasitics the gates are 10.2 ps apart at SS and 14.9 ps at FF on r63, and 9.0 ps
  and 13.9 ps on r65.
* The scan inputs missed functional setup on r49 (-14.2 ps into lane 6). They carry a false path in
  the functional mode, which ``scripts/check_scan_inputs.tcl`` proves on both netlists (planted
  faults in ``tests/cases/scan_inputs_bad``), and the top's sign-off configuration has a static
  crossing entry for them.
* Core insertion and skew across the hierarchy were 463.0 to 624.0 ps and 161.0 ps on r52. The ECO
  matches the core trees again on the extracted routes and gives the far SRAM leaf buffers a
  repeater (r54, r55). The flat figures are 501.5 to 584.7 ps and 83.1 ps on r55, 501.8 to
  577.9 ps and 76.1 ps on r63, and 496.8 to 571.6 ps and 74.8 ps on r65.
* r52 left two trunk nets open, which failed routing, parasitics and lvs. The ECO keeps the trunk's
  routed wires (r53), and parasitics and lvs pass on r55, r63 and r65. r61 had one open trunk net,
  and r62 to r65 have none.
* Port-register skew on the north registers was 53.0 ps at FF on 24 registers on r52, and passes
  on r55. The trim keeps it. r58's clock swaps had set it at 47.49 ps against 47.06 ps, and r65 has
  30.6 ps against 47.06 ps.
* Setup and hold at the top were -11.0 ps and -11.5 ps at FF on 27 endpoints on r55. The trim
  changes threshold flavors only, on data cells and on the clock buffers nearest a short endpoint,
  so no wire is routed again (the reroutes of r54 and r56 had not converged). Every slack item
  passes on r63 (setup +6.4 ps, hold +1.43 ps) and on r65 (setup +8.2 ps, hold +2.96 ps), and r59
  to r62 record the steps between.
* Clock-pin slew at TT was 61.9 ps on one pin of r55, 29 um from its leaf buffer. The ECO moves such
  a leaf buffer to the middle of its registers, and r61 and r63 have at most 54.5 ps at TT.
* Flat timing across the hierarchy at FF failed on r63 with hold at -4.4 ps on 4 input paths in the
  functional mode and -4.1 ps on 12 ``test_mode`` paths into lane 0's gates in scan shift. The flat
  check now takes the top's port references over the registers that the constraining level sees.
  The scan-shift constraints count the lane-clock budgets of ``test_mode`` from
  ``at_mean_arrival``, which gives the die pin at the top and the lane's own registers in a flat
  view, as the lane counts them. All four flat runs pass on r63 and r65.
* After the route with the trunk clearance, one pin's slew was 0.3269 ns against 0.32 ns at SS
  (r64). The trim takes the driver of a pin over its limit to a faster flavor, and r65 has
  296.1 ps.
* The spacing markers beside the trunk's wide wires are closed in part, from 428 on r63 to 62 on
  r64 and r65, with obstructions beside the wide wires during the detailed route. The router had
  held a rule wire's neighbors to the rule's spacing, which is under the LEF table's.

Spacing markers beside the trunk
--------------------------------

The 62 markers left on r64 and r65 lie on M6 and M7 (428 on r62 and r63), each beside a trunk or
spine wire where the obstructions of the trunk clearance had been cut. They are found between two
spines two tracks apart, beside the trunk's vias and at wire ends. The trunk's rule spaces its
triple-width wires 0.064 um from other nets, under the 0.072 um that the LEF asks beside a wire that
wide, and the router holds other nets to the rule.

.. list-table::
   :header-rows: 1

   * - attempt
     - result
     - run
   * - the trunk routed again in the ECO
     - two trunk nets open
     - r52
   * - the table's figure for the rule in detailed routing
     - markers left, and a kept trunk net opened in r61
     - r56, r61
   * - triple spacing in the rule
     - the clock stage's global route stopped (GRT-0229)
     -
   * - the minimum width at triple spacing
     - the trunk unbalanced by 55.7 ps
     - r57
   * - obstructions beside the wide wires
     - 62 markers
     - r64
   * - bands that also close the tracks between the spines and beyond wire ends
     - route stalled at 83 violations
     - r66
   * - bands cut only within the layer's own spacing of a trunk shape
     - route stalled at 58 violations
     - r67
   * - the trunk held as special nets whose special wires copy its routed shapes
     - route converged (0 violations at the seventh iteration), then the router stopped on a double
       free before writing the database, in three variants
     - r69

Both stalled runs keep bands within the table's spacing of another trunk shape. Where two trunk
wires run four tracks apart, no band can stand on the middle track at the table's spacing from both,
and the router, holding its neighbors to the rule, uses that track. r69 showed that the signal nets
route legally around the trunk held as fixed wide shapes, but the router did not finish. The
remaining attempts are to space the spines apart where the clock stage routes the trunk, or to
write the trunk as fixed wires from the clock stage.

Trunk arrival without parasitics
--------------------------------

Run without ``SPEF``, ``scripts/trunk_arrival.tcl`` extracts the routed database itself. On r55
that read the trunk at 88.7 to 90.4 ps (1.7 ps apart), where the finish stage's parasitics read it
at up to 183.5 ps, 10.2 ps apart at SS and 15.0 ps at FF. The trunk figures of the README therefore
come from the finish stage's parasitics (``SPEF=...final_%s.spef``).
