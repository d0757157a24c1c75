r61: ECO with leaf moves and the guarded trim, from r52's routed top
=====================================================================

r61 ran the flow's stages from r52's routed top on ten threads, with the lane of r52: the ECO of
commit a064922 (margins 5 and 10 ps, and the leaf buffers with a far register moved to the middle of
their registers), its detailed route, and the threshold-flavor trim; then finish, GDS and views. The
trim ran three times on the same ECO database as its clock pass was corrected (commits 0bade15 and
9ed3941); the third is r61's.

ECO (its log)::

    routed: setup -69.5 ps, hold -55.8 ps, 52 slew and 0 capacitance misses
    core trees: target 537.0 ps, 511.1 to 577.0 ps expected (65.9 ps)
    leaf buffers moved to their registers' middle: 20
    2 partition pins on failing paths buffered
    [INFO RSZ-0032] Inserted 189 hold buffers.
    1934 nets on changed cells
    43048 nets to route in detail

After the ECO's detailed route (0 markers, 45 minutes): setup -30.3 ps on core and -23.4 ps on rx,
hold -21.3 ps, 0 slew misses; core registers 315.6 to 537.7 ps at SS, extracted (r55: up to
607 ps). The trims:

.. list-table::
   :header-rows: 1

   * - trim
     - clock pass
     - flow timing after it
     - sign-off slack (``--only slack``)
   * - first (commit a064922)
     - misses only
     - setup +3.3 ps, hold +0.1 ps
     - hold -0.514 ps at FF, fec_tx_data[190] into the transmit distribution
   * - second (0bade15)
     - every endpoint under 2 ps, worst-slack guard
     - hold -1.3 ps at candidate_previous[4]/SI
     - not run
   * - third (9ed3941)
     - every endpoint under 2 ps, miss-count guard
     - setup +3.3 ps, hold +2.0 ps
     - every item passes (setup +5.36 ps, hold +0.166 ps)

fec_tx_data[190] has an input path whose setup leaves no room for a slower data cell, so only the
capture clock could give it hold; the first trim's clock pass took only endpoints that missed.

The full sign-off run (``signoff run signoff/isonoe_pcs.toml -j 8 --record``, on the third trim's
final database) ended SIGNOFF FAIL:

.. list-table::
   :header-rows: 1

   * - check
     - r55
     - r61
   * - slack
     - setup -11.0 and -8.3 ps; hold -11.5 ps at FF on 27 endpoints
     - passes: setup +13.6 ps (register bus), output setup +5.4 ps (scan_out[104]), hold +0.166 ps
   * - clocks
     - clock-pin slew 61.9 ps at TT on one pin
     - passes: slew 54.5 ps at most; port registers 31.8 ps from the mean at SS, 24.2 ps at FF
   * - parasitics, lvs
     - pass
     - fail: core_trunk_east_net open (core_trunk_delay4/A on M1 does not reach core_trunk_delay5/A)
   * - routing
     - 389 M6 and 24 M7 spacing markers beside the trunk
     - the open above, 371 M6 and 28 M7 spacing markers beside trunk and spine wires, 2 M6 Min Area
       on core_trunk_east_net
   * - electrical
     - port buffers (tool)
     - port buffers (tool); slew 0.3157 ns at most against 0.32
   * - ir, drc, bench, coverage, mutants, gatesim, power, crossings, equiv and the rest
     - pass
     - pass
   * - sdc, goals
     - limits misstatement; outline
     - the same

The project's checks on r61's final database: core and lane clocks, utilization (32.8%), SLVT share
(16.3%), idle power (6.7%), gray bounds, scan inputs, port buffers and the shift of all 112 top
chains pass; the four flat-timing runs stop on the open net (core_trunk_east/Y partly annotated),
and the trunk arrival fails at 22.5 ps apart at SS (161.0 to 183.5 ps), with lanes 4 and 5, the
gates behind the open net, earliest.

Likely cause of the open, not traced further (r62 tests it): the ECO keeps the trunk's detailed
wires, and the detailed route stage, since commit 539bc01, raised the trunk rule's spacing to the
LEF table's 0.072 um, against kept wires laid at 0.064 um. r55's ECO route, made before that raise,
left no open net, and the raise had not moved the markers beside the trunk either (r56). Commit
53a0586 takes the raise out, and r62 routes r61's ECO database again.
