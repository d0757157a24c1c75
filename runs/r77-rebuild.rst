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
