r43: the lane with the R-7 and R-8 fixes and a held buffer at every output
============================================================================

The lane was rebuilt from synthesis on the RTL of commit 02fd11c (the rejoin of a transmit FIFO
cleared outside quiet, R-7, and the reload of ``LANE_CONTROL`` while rehunt is high, R-8), with
every output buffered beside its pin, and with the ECO stage's detailed routes made in a session
of their own (r42). The run used ``make views-pcs_lane build/pcs_lane/pcs_lane.lef THREADS=7
CPUS=8-14`` in a separate build folder.

Output buffers
--------------

r40's timing model gave clock-to-output up to 46.7 ps earlier than the routed lane at SS, because
``write_timing_model`` takes an output arc from the port net's driver alone. ``tx_data`` was driven
from 36 to 74 um above its pins, by inverters of the transmit back end or by repair buffers, and
``port_classes`` had counted those as port buffers. The placement stage now puts a BUFx4 beside
every output pin of the lane (``buffer_every_output``) and holds it through repair.

The first attempt held the input buffers as well. The lane's hold repair then stopped at its first
receive input::

   [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'rx_data[108]'.
   HOLD REPAIR STOPPED: RSZ-3009

and the ECO stage read hold at -234.2 ps. Only the output buffers are held now. The finish stage
then found the 321 held buffers without supply connections (FLW-0005), because ``global_connect``
passes over a held cell, so the finish stage releases held cells before it connects the supplies.

.. list-table::
   :header-rows: 1

   * - figure
     - r40
     - r43
   * - output buffers beside their pins
     - none held (309 free buffers on bare ports)
     - 616 (295 free on inputs and bare outputs, 321 held)
   * - model against routed clock-to-output, SS, worst
     - -46.7 ps (``tx_data``), 416 of 1,816 arcs over 2 ps
     - -4.55 ps (``lane_rx_data[60]``), 79 of 1,816 arcs over 2 ps
   * - routed clock-to-output of ``tx_data``, SS
     - 309.9 ps
     - 334.3 ps
   * - ECO: setup core / rx / tx, hold (flow, extracted)
     - +42.0 / +7.1 / +233.0, +14.3 ps
     - +53.6 / +4.8 / +194.7, +14.7 ps
   * - ECO nets rerouted, detailed-route markers
     - 6, 0
     - 87, 0
   * - cells, cell area, die
     - 41,285, 5,909.1 um2, 8,645 um2
     - 41,681, 5,954.6 um2, 8,653 um2

The model check (``scripts/run_checks.sh pcs_lane timing_model``) still fails its 2 ps tolerance at
SS and TT on 79 and 36 arcs, every one a clock-to-output arc within 4.6 ps, which is the short
wire from each output buffer to its pin and the pin's load that the model leaves out. Stage times
on seven threads: placement 63 s, clock 117 s, route 1,798 s, ECO 75 s and its detailed routes
1,492 s.

Sign-off
--------

``signoff run signoff/pcs_lane.toml -j 4 --record`` on r43 (about 26 minutes)::

   PASS  slack        36 of 36 items passed, 276 s
   PASS  drc          3 of 3 items passed, 1340 s
   PASS  gatesim      24 of 24 items passed, 1370 s
   PASS  coverage     3 of 3 items passed, 1062 s
   PASS  bench        17 of 17 items passed, 1073 s
   PASS  mutants      2 of 2 items passed, 1554 s
   SIGNOFF PASS pcs_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
   faults, record

Setup is +4.8 ps and hold +8.7 ps. The figures are written to ``runs/signoff.csv``. The project's
own checks on the lane: utilization 69.1% (start 58%), SLVT 24.5%, lane clocks and Gray bounds
pass, timing model fails as above.
