r38: the lane rebuilt on a new build machine
============================================

The build machine was replaced and every product was lost, so the lane was rebuilt from synthesis
to its hand-off views with ``make views-pcs_lane build/pcs_lane/pcs_lane.lef THREADS=8 CPUS=0-7``
at commit 9164a7c, whose lane scripts, constraints and RTL are those of r16. The sign-off command
then ran in full on it (``signoff run signoff/pcs_lane.toml -j 3``)::

   PASS  drc          3 of 3 items passed, 3179 s
         note: the deck ran on 36 of the die's 90 windows; --seed draws others
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS pcs_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The run is not a bit-exact repeat of r16: the routed lane differs from it by a few picoseconds, and
its ECO stage rerouted 13 nets with the whole lane in the detailed router. The sign-off's record
check passed against the row that r16 left in the sign-off record.

.. list-table::
   :header-rows: 1

   * - figure (flow, after the ECO stage, SS and FF)
     - r16
     - r38
   * - setup core / rx / tx
     - +19.0 / +7.5 / +168.9 ps
     - +12.8 / +10.1 / +153.4 ps
   * - hold
     - +5.3 ps
     - +5.7 ps
   * - cells, cell area
     - 41,270, 5,909.4 um2
     - 41,269, 5,909.3 um2
   * - sign-off setup, hold (worst over modes and corners)
     - passed
     - +10.1 ps, +5.7 ps
   * - sign-off wire length
     - in the record row
     - 174,860 um

Stage times on eight threads: synthesis 75 s, global placement 265 s, placement 129 s, clock 234 s,
route 41 min, ECO 49 min, finish 79 s, the three timing views 56, 53 and 42 s. The sign-off run took
61 minutes on three jobs, of which drc took 10 minutes after the other checks.
