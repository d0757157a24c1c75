r50: a second repair on r48's routed top, with only the changed nets routed again
================================================================================

r48's ECO read setup +10.1 ps and hold +5.0 ps once it had repaired, and sign-off then read setup
-11.6 ps and hold -13.5 ps at FF on two endpoints each. The hold endpoint was traced first. The ECO's
slew repair had put ``load_slew10511`` between ``group_first`` and twelve loads::

   route.spef, ECO session     group_first/QN  12 loads  22.8 fF  71.2 ps   slack +16.8 ps
   r48 final extraction        group_first/QN   2 loads   4.8 fF  39.4 ps   slack -13.5 ps

In the ECO session the split net kept its whole extracted load, because the resizer estimates no
parasitics while the SPEF is read (EST-0027). With ``est::set_parasitics_src placement`` set after
the SPEF, the same repair read -10.3 ps on this endpoint in the ECO session: only the nets that the
repair changes get placement estimates, and the tree nets keep their extracted figures (the launch
clock arrived at 274.0 ps in both sessions).

The setup miss is wire-bound: on the register bus's read select, ``u_reg_bus/_1454_`` (INVx2)
drives 29.8 fF and ``place2902`` (BUFx2) 32.7 fF over 10 loads, with 46.5 and 63.0 ps of wire. After
the ECO every signal net was routed again from its guide, and such nets moved by tens of ps.

Change
------

A trim stage (``flow/trim.tcl``) follows the ECO's detailed route. It reads the ECO's extraction,
stops when nothing misses, and otherwise repairs slew, setup (sizing only) and hold with the ECO's
margins on the changed-net estimates above. Unchanged cells are locked while the new and resized
ones are legalised, so nothing else moves. Only the nets of changed cells lose their wires, and the
detailed router, in its own session, routes them from their incremental global routes.

r50 ran the stage on a copy of r48's ECO database (``eco.odb`` and ``eco_extracted.spef``), with two
threads, then finish, GDS and views, and a sign-off run of slack, electrical, clocks and drc.

.. list-table::
   :header-rows: 1

   * - figure
     - r48 (release)
     - r50 (trim on r48)
   * - setup, sign-off func SS
     - -11.6 ps, 2 endpoints
     - every slack item passes
   * - hold, sign-off FF
     - -13.5 ps, 2 endpoints
     - every slack item passes
   * - setup / hold, flow extraction
     - -11.6 / -13.5 ps
     - +10.9 / +5.1 ps
   * - slew misses at SS, sign-off
     - 4 pins, 0.349 ns
     - 2 pins, 0.330 ns
   * - cells changed
     -
     - 6 slew buffers, 32 hold buffers, 5 resized
   * - nets routed again
     - 43,527 (all)
     - 94
   * - detailed-route markers by iteration
     -
     - 482, 100, 95, 9, 5, 5, 0
   * - detailed route
     - 43 minutes on 7 threads
     - 76 minutes on 2 threads

What is left is the slew on ``net2610``: ``place2610`` (BUFx3) drives four deskew lanes' ``_1230_/B``
over about 100 um (36.9 fF extracted, 0.330 ns at the far loads). The placement estimate of that
net reads 17.5 fF and 136 ps, so the repair, which now estimates the nets it looks at, sees no
miss. The detailed router's first iterations swept the whole die although 94 nets were open, which
is most of its time. The clocks check read r48's misses again (clock-pin slew 79.3 ps at TT on 8
pins, port skew 58.2 ps on one register), since the tree is r48's. The drc check, on one core, was
stopped unfinished.
