r80: both levels rebuilt with the fast hunt raised at a wake out of a quiet line
================================================================================

The wake sequencer now raises ``lane_fast_hunt`` when a wake opens on a detect that was low (commit
c7e560b), so a far end that sends its SLEEP marker after a single REFRESH or WAKE block, before any
lane has locked, is found by fast passes in the quiet. The RTL change is in the top alone. Both
levels were built again in an empty build folder, since the build folder of r77 was gone: the lane
with ``make abstract-pcs_lane`` and ``make views-pcs_lane build/pcs_lane/pcs_lane_ss.lib``
(THREADS=7), and the top with ``make place-isonoe_pcs LANE_VIEWS=place`` (THREADS=7) while the lane
routed, then ``make views-isonoe_pcs LANE_VIEWS=place`` (THREADS=13, on the lane's routed views).

The lane
--------

The lane's RTL and flow are those of r77, and its build repeats r77 exactly: the same cells, slack,
power and wire length, and the sign-off command recorded the same 21 figures. Stage times in
seconds: synth 41, gpl 132, scan 13, place 66, cts 136, route 1,622, ECO 54, trim 56, fix 53,
finish 67, GDS 5, views 36, models 42, 43 and 35.

The sign-off run (``signoff run signoff/pcs_lane.toml -j 2 --record`` at commit 3c79dd5) ended::

   OPEN  goals        0 of 1 items passed, 0 s
   SIGNOFF OPEN pcs_lane (not signed off): 26 passed; open: goals; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Setup +6.3 ps at SS, hold +7.4 ps at FF, 20.19 mW, 178,887 um of wire, outline 8,982.0 um2 against
the 8,700 um2 goal. ``scripts/run_checks.sh pcs_lane`` passes every check (utilization 68.0%, SLVT
25.0%, timing model 0.60, 0.60 and 0.62 ps at SS, TT and FF), and ``scripts/scan_shift.sh
pcs_lane`` shifts all 12 chains.

The top: first run, stopped
---------------------------

The first top run used the clock stage of r77. Its trees after matching lay at 494.7 to 519.2 ps
(tree means, global routes at SS), about 45 ps later than r77's, and the ECO then matched them to
552.0 ps with 527.6 to 580.4 ps expected on the extracted routes, close to the 600 ps insertion
limit. The cause was in ``core_spine8_tap1``: the SRAMs' clock buffers, which the stage hangs on the
input net of the leaf buffer nearest to each SRAM, stayed on their upper net when the stage split
that net's buffer loads into groups, because the split left them out::

   clknet_3_3__leaf_core_spine8_tap1_net      10 loads    85.3    68.8   (wire delay before and after, ps)
     clkbuf_3_3__f_core_spine8_tap1_net at x 177.9 um drives core_sram_clock11 to 16 at x 13.9 to 136.6 um

Those six SRAM clocks were 164 um from their driver, and the tree's 90th-percentile leaf, the
levelling's goal, rose with them. The run was stopped in its ECO route, and the clock stage now
splits an SRAM's clock buffer with the leaf buffers beside it (commit 99085f5).

The top: second run
-------------------

Stage times in seconds: synth 55, floorplan 14, gpl 175, scan 18, place 248, cts 466, route 237,
detailed route 2,045 (13 threads), extract 33, ECO 97, ECO route 2,345, trim 97, fix 72.

The clock stage split 87 upper-net loads and lifted leaves with 360 buffers (22.6 ps each), and
matched the trees to 468.7 ps on global routes (sinks at 434.2 to 544.3 ps), with the trunk's
branches 6.9 ps apart. After the detailed route the database read setup -77.3 ps, hold -14.5 ps and
38 slew misses on its extraction. The ECO matched the trees to 496.0 ps (471.7 to 531.6 ps expected
on the extracted routes, r77: 485.0), repaired setup to +10.1 ps and hold to +5.0 ps on its
estimates, and its route ended with no marker. The trim made one trunk swap (branches 187.1 to
193.2 ps before, 188.9 to 193.2 ps after) and left setup +3.7 ps, hold +2.0 ps and 6 slew misses::

   g_deskew[6].u_deskew_lane/_1233_/B    320.00  416.25  -96.25 (VIOLATED)
   g_deskew[7].u_deskew_lane/_1233_/B    320.00  416.08  -96.08 (VIOLATED)
   g_deskew[5].u_deskew_lane/_1233_/B    320.00  369.64  -49.64 (VIOLATED)
   g_deskew[6].u_deskew_lane/_1241_/B    320.00  339.92  -19.92 (VIOLATED)

The fix stage of r77 gave each driver a buffer two sizes stronger. The first of the two nets,
``net2722``, runs from one BUFx3 to four deskew lanes, and on its extracted wire the far loads still
saw 395 ps behind BUFx4f and 347 ps behind BUFx24, so no size could mend it. That fix stage was
stopped in its route. The stage now steps a driver up only to the weakest buffer that meets the
limit with 10% to spare on the extracted wire, and where none does it puts a buffer halfway along
the wire (commit e15491c); its setup margin is 10 ps, after r77's 5 ps on placement estimates came
out 5.8 ps short (commit 078f4cf)::

   trimmed: setup 3.7 ps, 6 slew misses
     net2722: 416.2 ps at 4 loads, BUFx6f_ASAP7_75t_SL halfway at 267.3 161.4 um
   1 drivers of slew misses resized, 1 buffers halfway along long wires   (place2726 to BUFx8)
   17 nets on changed cells

Its route stopped on DRT-1231 at once (``u_lane_stage7/cfg_rdata[8]$_DFF_P_/SE`` without an access
point, a pin that the stage had not touched), and ``flow/detail_route.tcl`` then routed every signal
net but the trunk's again from its guides, as the ECO route does: 17,702 markers after the first
pass, 0 after the eighth (2,734 s on 13 threads). On the stage's extraction: setup core +6.3 ps, rx
+16.4 ps, tx +21.0 ps, hold +0.7 ps, no slew miss, no marker; 37,409 cells, 5,436.3 um2, SLVT
16.1%. Finish 117 s, GDS 17 s, views 56 s.

The sign-off run (``signoff run signoff/isonoe_pcs.toml -j 10 --record`` at commit e15491c,
2,466 s) ended::

   OPEN  electrical   12 of 13 items passed, 186 s
   FAIL  slack        42 of 43 items passed, 186 s
   OPEN  routing      4 of 5 items passed, 1339 s
   PASS  clocks       16 of 16 items passed, 1422 s
   PASS  drc          3 of 3 items passed, 2466 s
   OPEN  levels       0 of 1 items passed, 0 s
   OPEN  goals        3 of 4 items passed, 0 s
   SIGNOFF FAIL isonoe_pcs (not signed off): 24 passed; failed: slack; open: routing, electrical, levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

   fail pending/output_setup/func/SS: nothing fails under the pending row isonoe_pcs:slack:output_setup/func/SS: remove the row
   fail rules/Metal_Spacing/M6: 56 in .../routing/violations.txt: cfg_rdata[210] and core_trunk_lanes23_net at 212.724 152.832 um, ...

Slack failed only on r77's pending row for lane 7's scan output, whose miss is gone. With the row
removed, ``signoff run signoff/isonoe_pcs.toml --only slack`` passes 42 of 42: setup +8.3 ps at SS
(functional mode), hold +0.7 ps at FF. The full run was not repeated. Electrical is open on the
port-buffer item alone (the command's fault, 2,118 ports, tried again), routing on 56 M6 markers
beside the trunk and spine wires, goals on the outline (97,439 um2) and levels on the lane's goal.
The run wrote its figures to ``runs/signoff.csv`` (311.34 mW, 499,278 um of wire).

``scripts/run_checks.sh isonoe_pcs`` (JOBS=2) passes every check but ``core_clock``::

   FAIL isonoe_pcs core_clock: clock insertion core, flat top: core skew 115.0 ps, over 100 ps
     core 30927 sinks, insertion 431.0 to 545.9 ps (limit 600), skew 115.0 ps (limit 100)
     earliest g_deskew[4].u_deskew_lane/u_sram_high/u_ram/wclk, latest g_deskew[0].u_deskew_lane/u_sram_low/u_ram/rclk
   PASS isonoe_pcs idle_power: idle power, quiet 20.403 mW against workload 342.507 mW, 6.0% (limit 15%), SS

Flat timing passes in both modes at SS and FF, and so do lane clocks, utilization (31.9%), SLVT
(16.1%), Gray bounds, scan inputs and port buffers. ``scripts/scan_shift.sh isonoe_pcs`` shifts all
112 chains, and ``scripts/trunk_arrival.tcl`` passes: 187.4 to 194.8 ps at SS (7.4 ps apart) and
127.8 to 135.8 ps at FF (8.0 ps apart) on the finish stage's parasitics, 88.7 to 93.5 ps at SS on
its own extraction. The four-state simulation passes (CI run below).

Both ends of the core skew are SRAM clock pins. Split with the leaf buffers beside them, the SRAM
clocks now follow their groups, and the ECO matches each tree's mean, not the SRAM clocks, so one SRAM
clock came 431.0 ps and another 545.9 ps after the port. Levelling the SRAM clock buffers to their
tree's mean in the ECO is the next step; it was not run.

.. list-table::
   :header-rows: 1

   * - figure
     - r77
     - r80
   * - worst setup and hold (sign-off)
     - -0.75 ps (one scan output), +5.1 ps
     - +8.3 ps, +0.7 ps
   * - slew over 0.32 ns
     - none
     - none
   * - core insertion and skew, flat (SS)
     - 453.5 to 532.6 ps, 79.1 ps
     - 431.0 to 545.9 ps, 115.0 ps
   * - trunk on the finish stage's parasitics, SS and FF
     - 7.6 ps and 9.1 ps apart
     - 7.4 ps and 8.0 ps apart
   * - M6 spacing markers
     - 25
     - 56
   * - idle power
     - 6.2%
     - 6.0% (20.403 of 342.507 mW)
   * - routed cells, SLVT share, own utilization
     - 37,099, 16.2%, 31.8%
     - 37,409, 16.1%, 31.9%

Bench and other figures
-----------------------

On the present RTL the bench's payloads are 849.96 Gb/s both ways, the worst wake 990.0 ns
(``wake_group7``), the wakes after a SLEEP marker and a quiet of random words 873.4 ns (200 words)
and 562.8 ns (1,800 words), the early-sleep and upset wakes 562.8 to 874.4 ns, the two wakes after a
single REFRESH or WAKE block 770.8 and 769.9 ns, and the wake after a sleep that met a slow pass
336.0 ns, each from the first WAKE marker. ``tests/tx_levels/run.sh`` gives 378 restarts, 3.33
entries on average, least level 1 and no underflow, as before.

CI on a fresh clone of commit de3cdd8 with an empty HOME, on two cores beside the layout runs,
passed 11 of 12 steps in 3,550 s. The lane's mutant check read 25 of 30, one under its bar: the
proof that the lost reset of ``miss_limit`` changes no output, which replaced that mutant in the
sign-off run, was left undecided on the loaded host, so the mutant counted as a survivor. The
lane's own sign-off run at commit 3c79dd5 and the top's passed their mutant checks.
