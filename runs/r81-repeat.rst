r81: both levels built again by make, with the layout thread counts fixed in the settings
=========================================================================================

Both levels built again by make in an empty build folder, with make's default ``THREADS`` (4), to
show that make repeats r80. The layout of a level depends on the thread count of its placement and
routing runs, so each level's settings give every stage that make runs its own count
(``stage_threads``: the lane 7, the top 7 up to placement and 13 from the clock tree on, as r80 was
built; commit daaeb80). ``THREADS`` sets only the jobs of the sign-off command and the checks, and the
top's floorplan, power grid and placement read the lane's placed abstract.

Build
-----

In an empty build folder at commit daaeb80, ``make -j2 views`` with make's default ``THREADS`` (4),
on a 15-core host. Stage times in seconds, lane: synth 28, gpl 87, scan 11, place 44, cts 85,
route 1,145, extract 20, ECO 40, trim 38, fix 39, finish 43, GDS 4, views 27, models 28, 26 and 33.
Top: synth 33, floorplan 10, gpl 104, scan 12, place 187 (beside the lane's route), cts 361, route
175, detailed route 1,664, extract 23, ECO 71, ECO route 1,816, trim 65, fix 52, fix route 2,077
(the route stopped on DRT-1231 at ``u_lane_stage7/cfg_rdata[8]$_DFF_P_/SE`` and every signal net
was routed again from its guides, as in r80), finish 77, GDS 12, views 39. The whole build took
2 h 16 min.

Every stage's figures that r80's record gives came out the same: the top's detailed route at setup
-77.3 ps and hold -14.5 ps, the ECO's tree target 496.0 ps (471.7 to 531.6 ps expected), the trim at
setup +3.7 ps with 6 slew misses, the fix stage's buffer halfway along ``net2722`` (416.2 ps at 4
loads), and after the fix route hold +0.7 ps, 37,409 cells and 5,436.3 um2.

Sign-off
--------

The same commands as ``make signoff`` runs, each by hand so that the lane's ran beside the top's
layout: ``signoff run signoff/pcs_lane.toml -j 2``, ``scripts/run_checks.sh pcs_lane`` and
``scripts/scan_shift.sh pcs_lane``; then ``signoff run signoff/isonoe_pcs.toml -j 11 --record``
(1,759 s), ``scripts/run_checks.sh isonoe_pcs``, ``scripts/scan_shift.sh isonoe_pcs``,
``scripts/trunk_arrival.tcl`` on the final database and ``scripts/four_state.sh``. The lane's run
ended::

   PASS  record       23 of 23 items passed, 0 s
   OPEN  goals        0 of 1 items passed, 0 s
   SIGNOFF OPEN pcs_lane (not signed off): 27 passed; open: goals; not applicable: frozen, macros, antenna, rebuilt, levels, faults

and the top's::

   OPEN  electrical   12 of 13 items passed, 137 s
   PASS  slack        42 of 42 items passed, 137 s
   OPEN  routing      4 of 5 items passed, 647 s
   PASS  clocks       16 of 16 items passed, 1186 s
   PASS  drc          3 of 3 items passed, 1759 s
   OPEN  levels       0 of 1 items passed, 0 s
   OPEN  goals        3 of 4 items passed, 0 s
   SIGNOFF OPEN isonoe_pcs (not signed off): 25 passed; open: routing, electrical, levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

The lane's recorded figures all equal r80's (setup +6.3 ps at SS, hold +7.4 ps at FF, 20.186 mW,
178,887 um), so its record item passes. The top's figures are r80's to the last digit: setup
+8.341 ps at SS, hold +0.72 ps at FF, 311.34 mW, 499,278 um of wire, 28,150 synthesized cells;
``--record`` left ``runs/signoff.csv`` unchanged. What stays open is what ``signoff/pending`` lists
for r80: 56 M6 spacing markers beside the trunk and spine wires, the port-buffer item (2,118 ports,
the command's fault, tried again), the outline (97,439 um2) and the lane's outline goal.

The own checks read as on r80: the lane's pass (timing model 0.60, 0.60 and 0.62 ps), and the top's
pass but ``core_clock`` (core sinks at 431.0 to 545.9 ps flat, skew 115.0 ps against 100 ps, listed),
with flat timing passing in both modes at SS and FF, utilization 31.9%, SLVT 16.1% and idle power
6.0% (20.403 of 342.507 mW). All 12 lane chains and all 112 top chains shift, the trunk report passes
(88.7 to 93.5 ps at SS, 4.8 ps apart, on its own extraction) and the four-state simulation passes.

The margins stand as r80 left them: setup +8.3 ps and hold +0.7 ps at the top. The layout repeats
at the fixed thread counts only; another count gives another layout, and none was built here.
