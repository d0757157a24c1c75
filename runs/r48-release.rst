r48: release 1.0, both levels from a clean checkout
===================================================

Commit 392e66f was cloned afresh, ``build/`` pointed at an empty folder, and one command built and
checked everything::

   make signoff THREADS=7 CPUS=0-6

It built the lane from synthesis to its views, then the top on the lane's routed views, and ran the
sign-off command on both levels, the project's own checks, the scan shift of every chain, the trunk
arrival report and the four-state simulation. It took 3 hours 56 minutes (09:30 to 13:26 UTC), and
make ended with status 2, since the top is not signed off. The top carries the two changes of this
round: its leaf buffers stand at their registers (r46), and its ECO stage repairs on the extracted
routes and routes every signal net again from its guide (r45).

Stage times on seven threads (s):

.. list-table::
   :header-rows: 1

   * - level
     - synth
     - place (gpl, scan, place)
     - clock
     - global route and repair
     - detailed route
     - ECO, its detailed route
     - finish, GDS, views
   * - pcs_lane
     - 25
     - 139
     - 84
     - 1,315 (route stage)
     -
     - 44, none
     - 85
   * - isonoe_pcs
     - 50
     - 381
     - 1,043
     - 934
     - 2,290
     - 88, 2,593
     - 110

The lane
--------

The lane's database is r43's flow on r43's RTL, but its ECO stage found nothing to repair this time
(extracted: setup +4.7 ps, hold +2.4 ps, no slew miss), where r43's read setup -8.5 ps and 31 slew
misses and rerouted 87 nets. The difference between the two routed lanes was not traced. The full
sign-off run passed every check but the record, whose wire length (170,943 um) lay 2.5% under r43's
(175,369 um)::

   FAIL  record       22 of 23 items passed
         fail wire_length_um: 1.7094e+05, recorded as 1.7537e+05 (within 3.51e+03)
   SIGNOFF FAIL pcs_lane (not signed off): 27 passed; failed: record

A second run on the same lane databases with ``--record`` (own output folder) wrote the new figures
to ``runs/signoff.csv`` and ended ``SIGNOFF PASS pcs_lane``: setup +4.7 ps, hold +2.4 ps, 19.01 mW.
The project's checks pass on the lane except the timing model (clock-to-output up to 4.86 ps early,
87 arcs over 2 ps at SS), and all 12 lane chains shift.

The top
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r44
     - r48
   * - flow, routed before ECO: setup core / rx / tx, hold
     - -65.1 / -26.2 / +38.2 ps, -46.2 ps
     - -39.9 / -27.4 / -27.4 ps, -8.3 ps
   * - ECO repair: slew buffers, hold buffers
     - (off)
     - 34, 144
   * - flow, after ECO: setup core / rx / tx, hold
     -
     - -11.6 / +13.3 / +44.4 ps, -13.5 ps
   * - core insertion at the register pins, SS, flow (min / mean / max)
     - 301.7 / 509.3 / 589.3 ps
     - 275.4 / 451.8 / 508.6 ps
   * - sign-off setup (func SS)
     - -64.0 ps, 21 endpoints
     - -11.6 ps, 2 endpoints
   * - sign-off hold (FF)
     - -46.2 ps, 734 endpoints
     - -13.5 ps, 2 endpoints
   * - clock-pin slew at TT
     - 156.4 ps, 120 pins
     - 79.5 ps, 8 pins
   * - port-register skew (SS)
     - 79.0 ps, 27 registers
     - 58.1 ps, 1 register
   * - slew misses at SS
     - 32 (0.436 ns)
     - 4 (0.349 ns)
   * - VSS drop
     - 2.077%
     - 2.074%
   * - drc markers
     - 2
     - 2 (the same place)
   * - flat core insertion, skew
     - 472.9 to 630.3 ps, 157.4 ps
     - 444.5 to 551.3 ps, 106.7 ps
   * - flat setup, hold at FF
     - -83.5 ps, -63.0 ps
     - -11.6 ps, -25.1 ps (202 endpoints)
   * - trunk arrival, SS (spread)
     - 88.7 to 108.0 ps (19.3)
     - 88.7 to 90.4 ps (1.7)
   * - idle power
     - 6.8%
     - 6.8% (20.716 against 305.615 mW)
   * - cells, sign-off cell area
     - 37,313
     - 37,130, 5,453.2 um2

The top's full sign-off run::

   SIGNOFF FAIL isonoe_pcs (not signed off): 21 passed; failed: levels, record; open: ir, drc, slack,
   clocks, electrical, sdc, goals

``levels`` failed because the lane's run in the same command had failed its record, and
``record`` because setup and hold moved by more than 2% of the period from r44's figures. A second
run of the top on the same databases with ``--record``, after the lane's, wrote the top's figures
and ended ``SIGNOFF OPEN isonoe_pcs (not signed off): 22 passed; open: ir, drc, slack, clocks,
electrical, sdc, goals``, with the same figures as the release run.
The open items are those in ``signoff/pending``: setup -11.6 ps on two register-bus endpoints, hold
-13.5 ps at FF on two deskew scan inputs, 8 clock pins over 60 ps at TT, one north port register
58.1 ps from the mean, 4 slew pins, the VSS drop (2.074%, traced in r47 with a fix not yet built),
the two M5 markers, the scan-shift budgets that the limits read from the mean arrival, the
port-buffer item (tool) and the outline goal.

The scan shift passed on all 112 chains of the routed top and the four-state simulation passed.
The flat hold at FF (-25.1 ps over 202 endpoints) is worse than the sign-off run's, which times the
lanes through their views; the gap was not traced.
