r14 and r15: the routed lane, sign-off timing and the first eco
================================================================

r14 rebuilt the clock trees with the non-default rule (double spacing only) on the true roots:
the three pin nets, the two root gates' outputs and the first buffer level below each. Global
routing gives the two lowest signal layers an adjustment of 0.5 and the others 0.25, which moved
wire from M3 to M5:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - r13
     - r14
   * - global-route usage M2 / M3 / M4 / M5
     - 40% / 49% / 6% / 11%
     - 53% / 61% / 12% / 33%
   * - markers after the first detailed pass
     - 15,059
     - 9,504
   * - first pass (4 threads)
     - 55 min
     - 16 min
   * - markers after the last pass
     - stopped in the second pass
     - 0 (fifth pass)
   * - route stage wall time
     - -
     - 64 min

Timing on the extracted parasitics of the routed database, SS and FF in one session:

::

   routed: setup 21.4 ps, hold 5.0 ps, 65 slew and 0 capacitance misses, 19 ports without a buffer

Clock tree latency in the routed lane's Liberty views (pin to registers, with the 5% early and
late derates), rise:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - view
     - core_clk min / max
     - rx_clk min / max
     - tx_clk min / max
   * - SS
     - 162.9 / 189.6
     - 208.5 / 253.9
     - 143.8 / 170.2
   * - TT
     - 126.3 / 147.3
     - 160.9 / 200.9
     - 111.9 / 136.8
   * - FF
     - 107.1 / 128.3
     - 137.2 / 174.3
     - 95.4 / 120.2

Sign-off timing
---------------

``signoff run signoff/pcs_lane.toml --only timing`` on r14 passed clocks, corners, parasitics,
sdc and constrained, and every functional slack at SS, TT and FF (least hold slack 5.0 ps). It
failed three things:

::

   fail slew/func/SS: 52 pins over; worst u_clocking/u_rx_gate/u_icg/SE 0.4553 ns (at most 0.32)
   fail port_buffers: 19 ports meet logic with no buffer or pad between: gate_rx_enable, ...
   fail setup/scan_shift/SS: -2.0669 ns (at least 0), gate_tx_enable to u_clocking/u_tx_enable/stage1$_DFF_P_/D

The slew misses are the clock gates' test enables, on the ``scan_mode`` net, which the repair
leaves unbuffered because the constraints hold it constant, and 30 pins in the receive FIFO
that were under the limit on placement parasitics and 1 to 7 ps over it once extracted. The
port misses are the twelve scan outputs (driven straight from the last flop), both reset and
both gate enable inputs (a reset synchronizer and a synchronizer first stage behind the pin),
``scan_en`` and the two reset hold flags. The scan-shift miss is in the constraints, not the
layout: the gate enables keep their 1,204.7 ps crossing bound in scan shift while the port
budget of that mode puts them at 3 ns.

r15: eco
--------

The eco stage now finds those ports and misses on the extracted parasitics and repairs them on
the routed database: a buffer beside each bare port (made with odb, since ``insert_buffer``
stopped with a segmentation fault in ``makeNewInstName`` on this database), ``repair_design``
with the case analysis of constant ports lifted for its run, setup and hold repair, and a new
route of every net on a new, moved or resized cell. It found exactly the 19 ports that sign-off
names, and 3 nets over the slew limit:

::

   19 port buffers: gate_rx_enable gate_tx_enable lane_rx_reset lane_tx_reset rx_rst_n scan_en ...
   [INFO RSZ-0034] Found 3 slew violations.
   [INFO RSZ-0038] Inserted 4 buffers in 3 nets.
   [INFO RSZ-0046] Found 1 endpoints with hold violations.
   157 nets rerouted

The first eco run extracted the parasitics in the session that went on to route. The detailed
router then found 59,610 markers at 30% of its first pass, on wires that the eco had not
touched: extraction drops the router's patches from the wires it reads. The run was stopped, and
the stage now extracts in a session of its own (``flow/extract.tcl``, ``route.spef``) and reads
the SPEF at both corners. The corrected run was still in the detailed router's first pass
(3,061 markers at 30%) when this record was written, so the sign-off figures above are those of
r14 and the slew and port misses stay open until it ends.
