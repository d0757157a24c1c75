r77: both levels rebuilt with the link-level fast hunt and the split clock trees
=================================================================================

The RTL gained the link-level fast hunt (commits 99be333 and 043a9c3: the wake sequencer's
``lane_fast_hunt`` level, a new lane port), so both levels were built again from synthesis in an
empty build folder. The lane came first (``make place-pcs_lane abstract-pcs_lane`` and ``make
views-pcs_lane``, THREADS=7 on cores 0 to 6); the top was placed on the lane's placed views
(``make place-isonoe_pcs LANE_VIEWS=place``, THREADS=7) while the lane routed, and went on from the
clock stage on the lane's routed views (``make views-isonoe_pcs LANE_VIEWS=place THREADS=10``). The
flow is that of commit db43253, with the clock stage of r78 and the trim's trunk step of r79.

A first lane build of 99be333's RTL was stopped in its route stage when 043a9c3 changed the hunt, and
a second one in its ECO, which timed the new synchronizer's first stage as a core-to-rx path at
-41.1 ps: the lane's crossing constraints did not yet name it (commit db43253).

The lane
--------

Stage times in seconds: synth 32, gpl 114, scan 12, place 57, cts 116, route 1,358, ECO 47 (no miss
on the routed database, nothing routed), trim 48 (nothing routed), finish 54, GDS 5, views 31, models
36, 28 and 28.

The sign-off run (``signoff run signoff/pcs_lane.toml -j 5 --record`` at commit ee0c761, whose RTL and
flow are db43253's) ended::

   OPEN  goals        0 of 1 items passed, 0 s
   SIGNOFF OPEN pcs_lane (not signed off): 26 passed; open: goals; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - r74
     - r77
   * - cells and cell area at synthesis
     - 37,732, 4,909.3 um2
     - 38,119, 4,959.7 um2
   * - outline
     - 59.508 x 149.580 um, 8,901.2 um2
     - 59.832 x 150.120 um, 8,982.0 um2 (goal 8,700)
   * - routed cells, cell area
     - 42,649, 6,077.7 um2
     - 43,069, 6,083.3 um2
   * - sign-off setup and hold
     - +21.7 ps (SS), +13.2 ps (FF)
     - +6.3 ps, +7.4 ps
   * - power, wire length
     - 20.07 mW, 180,867 um
     - 20.19 mW, 178,890 um
   * - timing model against the routed lane (SS, TT, FF)
     - 0.74, 0.73, 0.75 ps
     - 0.60, 0.60, 0.62 ps

``scripts/run_checks.sh pcs_lane`` passes every check (utilization 68.0%, SLVT 25.0%, lane clocks,
Gray bounds, timing model), and ``scripts/scan_shift.sh pcs_lane`` shifts all 12 chains.

The top
-------

Stage times in seconds: cts 471, route 234, detailed route 2,605 (10 threads), extract 30, ECO 84,
ECO route 2,869, trim 373, finish 97, GDS 17.

The clock stage (r78's, commit 58798b9) split 22 upper nets with 76 buffers and lifted leaves with
395 buffers (24.5 ps each). Its trees after matching span 443.9 to 512.8 ps on global routes at SS,
with the trunk's branches at 159.1 to 165.9 ps. The route stage's global repair left core -32.5 ps
and rx -22.0 ps with hold +5.9 ps; after the detailed route the database read core -40.8 ps, rx
-34.3 ps, tx -26.9 ps and hold -15.8 ps on its extraction. The ECO found no lift to take out and
matched the trees to 485.0 ps (459.7 to 514.1 ps expected on the extracted routes), removing seven
match buffers; its route ended with no marker. The trim then swapped two trunk buffers to RVT
(branches 188.9 to 199.2 ps before, 193.7 to 199.2 ps after) and left, in its own timing, core
+0.7 ps, rx -16.9 ps, tx -2.5 ps, hold +5.1 ps and the port registers 30.9 ps from their mean.

The sign-off run (``signoff run signoff/isonoe_pcs.toml -j 8 --record`` at commit ee0c761, 2,427 s)
ended::

   FAIL  electrical   6 of 13 items passed, 160 s
   FAIL  slack        41 of 44 items passed, 162 s
   FAIL  clocks       16 of 21 items passed, 1096 s
   OPEN  routing      4 of 5 items passed, 1217 s
   OPEN  levels       0 of 1 items passed, 0 s
   OPEN  goals        3 of 4 items passed, 0 s
   SIGNOFF FAIL isonoe_pcs (not signed off): 23 passed; failed: slack, clocks, electrical; open: routing, levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

Clocks failed only on five pending rows of r75 under which nothing failed any more (port skew and
clock-pin slew), and slack on two such rows for hold; those rows are removed. What is left:

::

   fail output_setup/func/SS: -0.016876 ns (at least 0), u_lane7/scan_out[4] to scan_out[104]; 2 of 2207 endpoints miss
   fail slew/func/SS: 2 pins over; worst place3110/A 0.3826 ns (at most 0.32), u_lane_stage4/lane_cfg_wdata[16]$_DFF_P_/D 0.3215 ns
   fail rules/Metal_Spacing/M6: 25 (core_spine8_east_net and net3563 at 330.420 171.520 um, ...)

Lane 7's scan outputs go to die pins at the west edge, 448 um away, through the ECO's partition pin
buffer and repair buffers of BUFx3 and BUFx4 driving 95 to 132 um each, already SLVT. The slew miss
is a BUFx5 driving the broadcast of ``cfg_wdata[16]`` over 129 um to three lane stages.

.. list-table::
   :header-rows: 1

   * - figure
     - r75
     - r77
   * - core insertion and skew, flat (SS)
     - 514.8 to 661.6 ps, 146.8 ps
     - 453.5 to 532.6 ps, 79.1 ps
   * - port registers from the mean (sign-off)
     - 101.1 ps (96 registers over 47.1 ps)
     - pass at SS, TT and FF
   * - clock-pin slew at TT
     - 217.5 ps on 2 pins
     - pass
   * - trunk on the finish stage's parasitics, SS and FF
     - 195.7 to 220.2 ps (24.5 apart); 26.8 ps apart
     - 193.2 to 200.8 ps (7.6 apart); 129.9 to 139.0 ps (9.1 apart)
   * - worst hold (sign-off, FF)
     - -7.69 ps on 20 SRAM write-data pins
     - +5.1 ps
   * - worst setup (sign-off, SS)
     - met
     - -16.9 ps on 2 scan outputs of lane 7 (functional mode)
   * - slew over 0.32 ns
     - 3 pins, 0.3394 ns
     - 2 pins, 0.3826 ns
   * - M6 spacing markers
     - 54
     - 25
   * - idle power
     - 6.1% (20.315 of 334.185 mW)
     - 6.2% (21.131 of 342.699 mW)
   * - outline
     - 492.804 x 196.020 um, 96,599 um2
     - 495.720 x 196.560 um, 97,439 um2
   * - routed cells, SLVT share, own utilization
     - 37,370, 15.9%, 32.2%
     - 37,099, 16.2%, 31.8%

``scripts/run_checks.sh isonoe_pcs`` (JOBS=2) passes every check but ``flat_timing_func_SS`` (rx7
-16.4 ps on the same scan output). ``scripts/scan_shift.sh isonoe_pcs`` shifts all 112 chains, the
four-state simulation passes, and ``scripts/trunk_arrival.tcl`` passes on the finish stage's
parasitics (figures above) and on its own extraction (88.7 to 93.5 ps at SS, 4.8 ps apart, the
reading that is about half of the finish stage's).

The fix stage
-------------

Both misses sit on repair buffers that the trim, a threshold-flavor swap, could not strengthen, so
a stage after the trim now resizes on the routed database (``flow/fix.tcl``, commit 788aa15): the
driver of a net whose load sees more than the slew limit takes a buffer twice as strong, and setup
misses are repaired by sizing alone with 5 ps to spare, with the nets of changed cells estimated by
placement. Only those nets lose their wires, and ``flow/detail_route.tcl`` routes them in a session
of its own. It ran on r77's trimmed database (4 threads, then the route with 12)::

   trimmed: setup -16.9 ps, 2 slew misses
     place3111: BUFx5_ASAP7_75t_SL to BUFx8_ASAP7_75t_SL for the slew at place3110/A
     changed place3464 BUFx6f_ASAP7_75t_SL, place3468 BUFx4f_ASAP7_75t_SL, place3465 BUFx4f_ASAP7_75t_SL
   8 nets on changed cells
   [INFO DRT-0199]   Number of violations = 133.     (first pass)
   [INFO DRT-0199]   Number of violations = 0.       (fifth pass; 1,633 s)

The first pass found 133 markers, mostly M1 and M2 spacing and M6 shorts near the trunk's kept
tracks, which the router cleared by its fifth pass. On the stage's extraction: setup core +12.4 ps,
rx -0.8 ps, tx +13.0 ps, hold +5.2 ps, no slew miss, no marker. The finish, GDS and views scripts
then ran by hand on its database.

The final sign-off run (``signoff run signoff/isonoe_pcs.toml -j 12 --record`` at commit 788aa15,
2,028 s) on the database after the fix stage ended::

   OPEN  electrical   12 of 13 items passed, 154 s
   OPEN  slack        41 of 42 items passed, 157 s
   OPEN  routing      4 of 5 items passed, 841 s
   PASS  clocks       16 of 16 items passed, 1244 s
   PASS  drc          3 of 3 items passed, 2028 s
   OPEN  levels       0 of 1 items passed, 0 s
   OPEN  goals        3 of 4 items passed, 0 s
   SIGNOFF OPEN isonoe_pcs (not signed off): 24 passed; open: routing, slack, electrical, levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

   fail output_setup/func/SS: -0.00075 ns (at least 0), u_lane7/scan_out[4] to scan_out[104]; 1 of 2207 endpoints miss

Electrical is open on the port-buffer item alone (a fault of the command, 2,118 ports), routing on
the same 25 M6 markers, goals on the outline and levels on the lane's open goal. The run wrote its
figures to ``runs/signoff.csv`` (setup -0.75 ps, hold +5.16 ps, 311.35 mW, 503,910 um of wire).
On the same database ``scripts/run_checks.sh isonoe_pcs flat_timing_func_SS flat_timing_func_FF``
gives -0.3 ps on that endpoint at SS and passes at FF, all 112 chains shift, and the trunk report
on the finish stage's parasitics reads as before the fix stage (193.2 to 200.8 ps at SS). The
slack of the one endpoint left, 0.8 ps short of the stage's 5 ps margin, shows that the placement
estimate of the changed nets was optimistic by about 6 ps; the stage was not run a second time.
