r82: the top laid out again on the RTL that counts a core reset as a low detect
================================================================================

The wake sequencer now raises ``lane_fast_hunt`` as the first wake after a core reset enters
waking (commit 5fec511). Before, a far end that slept after a core reset with detect high, before
any lane had locked, was found only by slow passes, 81.3 to 186.1 us after its first WAKE marker.
The change is in the top's RTL, so the top was laid out again from synthesis. The lane's RTL and
flow inputs did not change, and the lane is r81's build of r80.

Three flow changes went in with it:

* The ECO gives an SRAM clock that arrives more than half a match buffer before the trees' target
  match buffers ahead of its clock buffer (commit adb503d). r80's core skew of 115.0 ps across the
  hierarchy was set by an SRAM clock at 431.0 ps, with the registers from 476.7 ps.
* Of the tree targets whose window is within 2 ps of the narrowest, the ECO takes the one that ends
  first (commit cf68d56). On r82's routed database the narrowest window lay at 546.0 ps, two match
  buffers above every tree, with 46 buffers added and the late SRAM clocks at 593 ps against the
  600 ps insertion limit. That ECO was stopped during its route. The rule chose 519.0 ps instead
  (499.8 to 554.1 ps expected, 54.4 ps wide against 52.9 ps), 23 buffers added.
* The fix stage gives a gate at its fastest flavor on a long wire a buffer halfway to its far loads
  (commit 4dd2b6c). The first finish of r82 failed the sign-off's slew check at one pin,
  ``place3066/A`` at 340.5 ps at SS and 323.5 ps at TT against 320 ps, behind an SLVT inverter that
  drives ``cfg_wdata[12]`` 115 um east. The top was built again from the fix stage, which now puts
  a ``BUFx6f_ASAP7_75t_SL`` at 67.8 um, 155.7 um for the net's two far loads.

Build
-----

``make route-isonoe_pcs`` and ``make views`` in the build folder of r81, each stage run on the
inputs of commit 4dd2b6c. The lane's stages found their inputs unchanged, except the fix stage,
which reran with no change ("no miss after the trim") and left its database byte for byte the same.
Top stage times in seconds, on a host that also ran the lane's sign-off: synth 58, floorplan 18,
gpl 213, scan 20, place 357, cts 543, route 451, detailed route 2,381, extract 41, ECO 93, ECO route
2,556, trim 128, fix 99, fix route 2,443, finish 104, GDS 17, views 54. The fix route did not stop
on DRT-1231 this time and routed only the changed nets.

Stage figures: detailed route setup -30.3 ps and hold -10.6 ps, the ECO route -29.0 ps and
-18.1 ps, the trim +1.8 ps with 3 slew misses, and after the fix route setup +7.2 ps, hold +0.1 ps,
37,174 cells and 5,435.6 um2. The detailed router leaves one M3 spacing marker, between ``u_lane2``'s
abstract and ``clknet_0_core_spine9_tap1_net`` at 174.1 um, 150.7 um.

Sign-off
--------

``signoff run signoff/pcs_lane.toml -j 4 --record`` first, since the lane is tested through the
top's bench and its recorded ``bench_restart_ns`` moved from 1,234.3 to 1,029.1 ns (an earlier run
without ``--record`` failed its record item on that figure alone), then
``signoff run signoff/isonoe_pcs.toml -j 11 --record``, ``scripts/run_checks.sh isonoe_pcs``,
``scripts/scan_shift.sh isonoe_pcs``, ``scripts/trunk_arrival.tcl`` on the final database and
``scripts/four_state.sh``. The lane's run ended::

   SIGNOFF OPEN pcs_lane (not signed off): 26 passed; open: goals; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

and the top's::

   OPEN  electrical   12 of 13 items passed, 149 s
   PASS  slack        42 of 42 items passed, 150 s
   OPEN  routing      4 of 5 items passed, 936 s
   PASS  clocks       16 of 16 items passed, 1242 s
   PASS  drc          3 of 3 items passed, 2264 s
   OPEN  levels       0 of 1 items passed, 0 s
   OPEN  goals        3 of 4 items passed, 0 s
   SIGNOFF OPEN isonoe_pcs (not signed off): 25 passed; open: routing, electrical, levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

Setup is +10.263 ps at SS and hold +0.118 ps at FF, 311.64 mW, 504,081 um of wire and 28,097
synthesized cells, which ``--record`` wrote to ``runs/signoff.csv``. Electrical is open only on the
port-buffer ``tool:`` row (2,112 ports), routing on 36 M6 spacing markers beside the trunk and spine
wires, levels on the lane's outline goal and goals on the outline (97,439 um2). The first finish's
run had failed slew at ``place3066/A`` and read the lane's run before it was recorded, so it counted
the lanes' power as zero (150.15 mW) and failed levels.

The own checks of the top all pass: ``core_clock`` reads::

   core    30926 sinks, insertion  492.7 to  576.4 ps (limit 600), skew  83.7 ps (limit 100)
          earliest u_wake_sequencer/lane_lag[1][9]$_SDFFCE_PN1P_/CLK, latest u_lane0/u_tx_fifo/g_entry[19].stored[12]$_DFF_P_/CLK

with flat timing passing in both modes at SS and FF, utilization 31.9%, SLVT 16.6% and idle power
6.1% (20.798 of 342.775 mW). All 112 chains shift, the trunk report passes (88.7 to 93.5 ps at SS,
4.8 ps apart, and 52.3 to 53.9 ps at FF, 1.6 ps apart, on its own extraction) and the four-state
simulation passes. The lane's own checks and scan shift were not run again, since neither its
layout nor those scripts changed since r81.

.. list-table::
   :header-rows: 1

   * - figure
     - r80 and r81
     - r82
   * - worst setup and hold (sign-off)
     - +8.3 ps, +0.7 ps
     - +10.3 ps, +0.1 ps
   * - slew over 0.32 ns
     - none
     - none (one pin before the fix stage's change)
   * - core insertion and skew, flat (SS)
     - 431.0 to 545.9 ps, 115.0 ps
     - 492.7 to 576.4 ps, 83.7 ps
   * - M6 spacing markers
     - 56
     - 36
   * - idle power
     - 6.0% (20.403 of 342.507 mW)
     - 6.1% (20.798 of 342.775 mW)
   * - synthesized and routed cells, SLVT share, own utilization
     - 28,150 and 37,409, 16.1%, 31.9%
     - 28,097 and 37,174, 16.6%, 31.9%

Bench and other figures
-----------------------

On the new RTL the twelve bench runs pass with both payloads at 849.96 Gb/s, the worst wake at
990.0 ns (``wake_group7``) and ``workload`` at 960.1 ns, as before. ``restart`` locks every lane
through a fast pass, released 1,029.1 ns after the reset, and the new case in ``resets`` releases
662.6 ns after its first WAKE marker at seed 1 (457.4 to 873.4 ns at seeds 1 to 9); both fail on
commit e2462d1. ``tests/tx_levels`` gives 378 restarts, 3.33 entries on average, least level 1 and
no underflow, the figures of commit 6288c0a.

Not done
--------

The top's margins stay thin (hold +0.1 ps at FF). r82 was built in r81's build folder, not again from
an empty one, and was not repeated. The M3 marker that the router leaves is not reported by the
sign-off's routing or drc checks and was not mended.
