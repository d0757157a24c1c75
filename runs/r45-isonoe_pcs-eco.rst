r45: a repairing ECO on r44's routed top, every net routed again from its guide
================================================================================

r44's ECO repair (2,782 hold buffers) stopped its incremental detailed route in the third
iteration on a pin without an access point, on a net that the repair had not touched::

   [ERROR DRT-1231] Pin g_deskew\[3\].u_deskew_lane/previous_count\[4\]$_DFF_PE_PP_/SI does not have
   access point

and r42's held one short between two spine nets. r45 ran the ECO stage twice on a copy of r44's
routed database (``route.odb`` and its extraction), eight threads for the detailed router, in a
separate build folder.

Change
------

The ECO session repairs on the extracted routes as before, and the global router routes only the
nets of new, moved or resized cells by increments. Then every signal net loses its wires, so the
detailed router, in its own session, routes the whole top from the guides: the route stage's guides
for nets the repair left alone, the new ones for the rest. The tree nets keep their global routes,
on which their balance was measured. A first form, which removed every wire before the incremental
global route, made that router route all 44,452 nets again and was stopped after four minutes.

Attempts
--------

Attempt 1 freed the HB4 delay cells for the hold repair, with hold and setup margins of 10 ps. It
inserted 641 hold buffers. Attempt 2 is the ECO as committed: plain buffers, hold margin 5 ps,
setup margin 10 ps; 2,782 hold buffers.

.. list-table::
   :header-rows: 1

   * - figure (flow, extracted, SS and FF)
     - r44 routed
     - attempt 1
     - attempt 2
   * - setup core / rx / tx
     - -65.1 / -26.2 / +38.2 ps
     - -115.8 / -10.1 / +36.3 ps
     - -15.1 / -9.4 / +40.7 ps
   * - hold
     - -46.2 ps (TNS -14,448 ps)
     - +1.4 ps
     - -1.0 ps (TNS -4.8 ps)
   * - slew misses
     - 32
     - 5
     - 1
   * - detailed-route markers
     - 0
     - 1 after 20 iterations (M2 spacing at lane 3's east edge)
     - 0
   * - detailed route
     - 
     - 45 minutes
     - 51 minutes
   * - cells
     - 37,313
     - 38,606
     - 40,133
   * - core insertion, SS (min / mean / max)
     - 301.7 / 509.3 / 589.3 ps
     - 303.6 / 513.9 / 590.7 ps
     - 304.1 / 514.0 / 595.6 ps

In attempt 1 the worst path ran from lane 1's ``lane_rx_valid`` through an HB4 delay cell that the
hold repair had put beside the lane pin. Routed, it drove 12.0 fF at 282 ps of slew (228.7 ps of
delay), and a second one added 156.6 ps::

   u_lane1/lane_rx_valid (pcs_lane)                         673.5
   g_deskew[1].u_deskew_lane/hold11696/Y (HB4xp67)  282.2  915.6
   g_deskew[1].u_deskew_lane/hold11697/Y (HB4xp67)   47.9 1184.1
   g_deskew[1].u_deskew_lane/row_ready_one/D               1481.3   slack -115.8

The new nets have no parasitics in the ECO session (EST-0027), so the repair could not see that
load. The ECO's hold repair uses plain buffers, as r42's did.

In attempt 2 what is left is two register stages' ``lane_cfg_wdata[2]`` (-15.1 and -13.5 ps),
``scan_out[103]`` (-9.4 ps) and a hold miss of 1.0 ps. No final database or sign-off run was made
from r45; the change goes into the next full build.
