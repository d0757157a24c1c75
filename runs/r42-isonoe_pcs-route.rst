r42: the top's detailed routes in a session of their own, and a repairing ECO stage
===================================================================================

r41's layout checks read far more than its detailed router had reported: 21,000 markers in the
routing check's read-back (Min Area on M2 15,333) and 27,430 in the drc deck (V1.M2.EN.2 25,273),
all in the north strip where the top's own cells stand. r42 traced them and rebuilt the top from
synthesis on the r40 lanes with the fix, with the ECO stage's repair switched on.

Cause
-----

The routed DEF of r41 holds no ``RECT`` in its ``NETS`` section, against 63,255 in the lane's.
These are the detailed router's patches, the small metal pieces that bring a via pad up to the
layer's minimum area (0.000666 um2 on M2, while a bare VIA12 or VIA23 pad is 0.000504 um2) and give
a stacked V1 its 5 nm end-cap. ``drt::check_drc`` on r41's ``route.odb`` in a 30 x 35 um window of
the strip (135 to 165 um by 150 to 185 um) gave::

   MARKERS 55196
     10000 Short, 10000 Rect Only, 10000 Min Area, 10000 Metal Spacing (each capped), ...

The same check on the lane's routed database, in a window of the same size, gave 67.

The top's route stage (``flow/isonoe_pcs/route.tcl``) keeps its one global route through repair by
incremental global routing, and ran the detailed router in that same session. The lane's route
stage routes globally afresh after repair and gets its patches. A scratch run took r41's clock-stage
database through the top's route script up to the detailed router, wrote the database, and
routed it in a new session from the guides stored in it::

   r41, one session:     0 RECT in the routed DEF   55,196 markers in the window
   scratch, new session: 56,416 RECT                    51 markers (3 corner spacing, 33 EOL keep-out,
                                                          6 EOL spacing, 8 metal spacing, 1 min width)

The detailed router itself reported no marker in either. The window's 51 are of the kinds that
the lane's window also shows (67) and that its sign-off passes.

Fix
---

``flow/detail_route.tcl`` runs the detailed router, extraction and the stage reports in a session
of its own, from a database that the previous session wrote. The top's route stage ends with
``route_global.odb``, and the Makefile runs the new script on it. The ECO stage
(``flow/eco.tcl``, both levels) repairs on the extracted routes and routes globally by
increments, writes ``eco_global.odb``, and the same script routes it. The top's ECO repair was
switched on.

The first ECO on the top found two faults in the new script, fixed for the next runs: its session
read the port budgets as with ideal clocks (``route_global`` and ``eco_global`` are not among the
stages after the tree, so its reports gave rx -129.7 ps where the repair session read -6.0 ps),
and it stopped writing its metrics, after the routed database had been written, with
``can not find channel named file4``. Make then deleted ``eco.odb``, so r42 has no final database
and no sign-off run.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure (flow, extracted, SS and FF)
     - r41
     - r42 routed
     - r42 after ECO
   * - setup core / rx / tx
     - -69.4 / -6.0 / +10.6 ps
     - -69.4 / -6.0 / +10.6 ps
     - +17.7 / not read / +199.6 ps
   * - hold
     - -34.5 ps (TNS -5,103.5 ps)
     - -34.5 ps (TNS -5,103.5 ps)
     - -11.2 ps (TNS -654.7 ps)
   * - detailed-route markers
     - 0 reported, 55,196 in the window
     - 0 reported, patches written
     - 1 (a short between ``core_spine8_root_net`` and ``clknet_0_core_spine8_tap2_net`` on M6)
   * - cells
     - 38,535
     - 38,535
     - 39,996

The repair session inserted 34 slew buffers and 1,427 hold buffers and resized 32 cells, and 4,506
nets lost their wires for the changed cells. Its incremental global route dropped the wires of many
more, so the detailed router routed most of the top again (27,567 markers in its first iteration).
It reached one marker by its seventh iteration and kept it through the 64th, 81 minutes in all.
The detailed-route session now stops after 20 iterations. The route stage's detailed router took
33 minutes, as before.
