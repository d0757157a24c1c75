r56: a trim without slew repair on r55's ECO database
=====================================================

r56 ran the trim on a copy of r55's ECO database (nine threads) with two changes: the trim's slew
repair was left out, since r54's stuck markers lay mostly on the long nets of its slew buffers, and
the detailed route stage of commit 539bc01 (the LEF table's 0.072 um spacing for the trunk's rule,
and a reroute from the guides after DRT-1231). The trim without slew repair is an experiment and is
not in the flow, where the top's trim stays off.

The trim inserted 81 hold buffers and resized 19 cells (105 cells, 192 nets). Its incremental
detailed route stopped on DRT-1231 again, and the reroute of every net but the trunk's from the
guides went from 15,849 markers to 200 by the ninth iteration and kept 200 to the twentieth (77
shorts, 56 end-of-line keep-outs, 53 spacing, on M2 to M4 mostly, spread over many nets). Flow
timing after it: setup +8.8 ps on core, +14.3 ps on rx, hold +2.3 ps, one slew miss.

A sign-off run on r56's final database with ``--only slack,clocks,routing,electrical,parasitics,lvs``
(not recorded, not a full run):

.. list-table::
   :header-rows: 1

   * - check
     - r55
     - r56
   * - slack
     - setup -11.0 ps, hold -11.5 ps at FF on 27 endpoints
     - every item passes (setup +14.3 ps, hold +2.3 ps)
   * - electrical
     - port buffers (tool)
     - slew 0.374 ns at SS on ``wire2299/A`` against 0.32 ns, and port buffers (tool)
   * - clocks
     - 61.9 ps at TT on one clock pin
     - 62.0 ps at TT on the same pin
   * - routing
     - 389 M6 and 24 M7 spacing markers beside trunk and spine wires
     - 385 M6 and 27 M7, all beside trunk and spine wires
   * - parasitics, lvs
     - pass
     - pass

The table's spacing for the trunk's rule in detailed routing did not remove the markers beside
the trunk: the router still left other nets 0.064 um from the kept triple-width wires where the
sign-off reads 0.072 um. Not run on r56: drc, the other sign-off checks and the project's own
checks; with 200 router markers its drc would fail.
