r74: the lane rebuilt with the hunt repair
==========================================

The hunt that follows a SLEEP marker now keeps to fast passes (commit 944bfdf), so the lane was
built again from synthesis with ``make views THREADS=7 CPUS=7-13`` from a clean build folder, the
top following it in the same command (r75). The flow is r71's.

Stage times in seconds: synth 32, gpl 123, scan 18, place 73, cts 128, route 1,571, ECO 52 (no
miss on the routed database, nothing routed), trim 51 (nothing routed), finish 54, GDS 4, views 30,
models 33, 36 and 41.

The sign-off run (``signoff run signoff/pcs_lane.toml -j 8 --record`` at commit fac8cdf, which
adds only testbench and document changes to 944bfdf) ended::

   OPEN  goals        0 of 1 items passed, 0 s
   SIGNOFF OPEN pcs_lane (not signed off): 26 passed; open: goals; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

and wrote its figures to ``runs/signoff.csv``. The goal is the outline, as in r71.

.. list-table::
   :header-rows: 1

   * - figure
     - r71
     - r74
   * - cells and cell area at synthesis
     - 37,814, 4,913.7 um2
     - 37,732, 4,909.3 um2
   * - outline
     - 59.562 x 149.580 um, 8,909.3 um2
     - 59.508 x 149.580 um, 8,901.2 um2 (goal 8,700)
   * - routed cells, cell area
     - 42,892, 6,098.6 um2
     - 42,649, 6,077.7 um2
   * - sign-off setup and hold
     - +41.7 ps, +10.1 ps
     - +21.7 ps (SS), +13.2 ps (FF)
   * - power, wire length
     - 20.06 mW, 179,520 um
     - 20.07 mW, 180,867 um
   * - SLVT share, routed utilization (sign-off)
     - 25.4%, 68.7%
     - 25.2%, 69.1%
   * - static IR drop
     - passes
     - 2.75 mV (0.39%)

The repair itself is one flop and a gate on the wrap of the hunt's group counter. The cells moved
by less than the run-to-run spread of synthesis, and the setup figure by the placement's.

The project's checks (``scripts/run_checks.sh pcs_lane``) passed: utilization 68.5%, SLVT share
25.2%, lane clocks, Gray bounds (20 bits) and the timing model (worst 0.74 ps at SS, 0.73 ps at TT,
0.75 ps at FF), and all 12 lane chains shift (``scripts/scan_shift.sh pcs_lane``). On the same
RTL, ``tests/tx_levels/run.sh`` gives r71's figures: 378 restarts, a largest move of 3.33 entries,
a least level of 1 after a restart, and no underflow.
