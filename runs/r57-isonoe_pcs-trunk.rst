r57: the trunk's rule at minimum width and triple spacing (failed)
=================================================================

r57 rebuilt the top from synthesis on r52's lane (ten threads) to take the spacing markers beside
the trunk (routing row of the sign-off, 389 M6 and 24 M7 on r55) out at their cause: the kept
triple-width trunk wires stand 0.064 um from their neighbours, where the LEF's spacing table asks
0.072 um beside a wire that wide.

Two rules were tried:

- Triple width and triple spacing (``-width {M6:M7 *3} -spacing {M6:M7 *3}``): the clock stage's
  global route stopped on GRT-0229. A global route of r52's clock database with this rule stopped
  on GRT-0228 (usage counter wrap), so the rule gives the global router less room on M6 and M7
  than the trunk's branches need.
- Minimum width and triple spacing (``-width {M6:M7 *1} -spacing {M6:M7 *3}``): the global route
  passed on r52's clock database, and r57 was built with it through the clock, route and ECO
  stages.

What r57's minimum-width trunk gave, against r52 (triple width, double spacing; both from
``scripts/trunk_arrival.tcl`` on the routed database with its extracted parasitics, and the
route stage's ``route_extracted.clocks``):

.. list-table::
   :header-rows: 1

   * - figure
     - r52
     - r57
   * - trunk arrival at the gates, SS
     - 172.9 to 181.3 ps (8.4 ps apart)
     - 176.2 to 231.9 ps (55.7 ps apart)
   * - clock stage: setup, hold (estimated)
     - (as built)
     - +27.3 ps, +9.0 ps
   * - core registers, extracted at the route stage, SS
     - 302.0 to 578.8 ps
     - 306.7 to 600.5 ps
   * - routed: setup, hold
     - -69.5 ps, -55.8 ps
     - -193.6 ps, -22.4 ps
   * - detailed route markers
     - 0
     - 0

The ECO stage then stopped at its tree matching::

    [ERROR FLW-0044] no target keeps every core tree within 590.0 ps

Cause: at minimum width the trunk's long M6 and M7 branches have three times the resistance that
the clock stage's trunk balance was built for, and the branches differ in length, so the gates
receive the core clock up to 55.7 ps apart instead of 8.4 ps. The trees under the gates inherit
that spread, and no common target for the ECO's match buffers keeps every tree inside the
specification's 600 ps window end.

Outcome: the trunk's rule went back to triple width and double spacing (the rule of r52 and r55),
and the spacing markers beside the trunk stay in the sign-off's routing row with three attempts
(r52/r55 kept wires, r56's table spacing in detailed routing, and the two rules above). r57 made
no final database and was not signed off.
