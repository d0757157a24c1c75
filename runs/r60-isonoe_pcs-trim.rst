r60: the guarded threshold-flavor trim on r55's ECO database
============================================================

r60 ran the trim of commit dea1950 (with the port guard's margin at 1 ps) on a copy of r55's ECO
database and its extracted parasitics (four threads), then finish, GDS and views, as r58 did with
the trim before it. Against r58 the trim keeps the north port registers near the mean core arrival,
delays the launch clock where the capture side is not enough, and gives a clock pin over 60 ps of
slew at SS a faster leaf buffer.

The trim's log::

    trim: 2176 port registers, 47.0 ps from the mean arrival (guard 46.1 ps)
    trim: leaf buffer clkbuf_leaf_27_core_spine9_tap1_net to BUFx16f_ASAP7_75t_SL for port register
          u_north_rx/fec_rx_data[506]$_DFF_P_/CLK (47.0 ps from the mean, now 46.7)
    (two more port-register leaf buffers: 46.7 to 46.1 and 46.1 to 45.7 ps)
    trim: clock buffer core_sram_clock11 to BUFx16f_ASAP7_75t_SL for ...u_sram_low/u_ram/wdata_in[36]
    trim: clock buffer core_sram_repeater1, clkbuf_0_core_spine8_tap1_net, core_match13_1 to SLVT
    trim: clock buffer core_match3_1 to BUFx8_ASAP7_75t_R for ...u_sram_low/u_ram/wdata_in[36]
    trim: leaf buffer clkbuf_leaf_33_core_spine9_tap1_net to BUFx16f_ASAP7_75t_SL for
          u_codeword_check/g_column[2].u_column/partial_s0[1]$_DFF_P_/CLK (65.8 to 64.1 ps)
    trim: 9 cells to a slower flavor for hold, 5 clock buffers to a faster one for hold, 2 leaf
          buffers to a faster one for slew, 15 cells to a faster one for setup, 7 swaps taken back
    trim: port registers 46.0 ps from the mean arrival

``core_match3_1`` is a match buffer of lane 2's core tree: at RVT it launches lane 2's outputs
later, which the deskew SRAM write-data pins needed. Flow timing after the trim: setup +4.4 ps on
core, +8.8 ps on rx, hold +0.5 ps.

A sign-off run on r60's final database with ``--only slack,clocks`` (not recorded, not a full run):

.. list-table::
   :header-rows: 1

   * - item
     - r55 (full run)
     - r58 (partial)
     - r60 (partial)
   * - setup, func SS
     - -11.0 ps
     - +2.04 ps
     - +6.7 ps (deskew row_stop_next)
   * - output setup, func SS
     - -8.3 ps
     - passes
     - +8.8 ps (scan_out[104])
   * - hold, FF, both modes
     - -11.5 ps on 27 endpoints
     - -0.288 ps on 2
     - +0.232 ps (fec_tx_data[190] into the transmit distribution)
   * - port-register skew, FF
     - passes
     - 47.49 ps against 47.06 (4 of 2,062)
     - 46.03 ps (0 of 2,062 over)
   * - clock-pin slew, TT
     - 61.9 ps
     - 61.8 ps
     - 61.05 ps on partial_s0[1] (1 of 6,039)

Every slack item passes, and the slack row in the pending list then fails as stale. The clock-pin
slew is left: the leaf buffer at SLVT took it from 61.8 to 61.05 ps, and the pin stands 29 um from
its leaf buffer while the buffer's eleven other registers lie within 9 um (r60's final database).
The ECO of commit a064922 moves such a leaf buffer to the middle of its registers' bounding box;
r61 runs it.

r60's ECO database is r55's, made by the ECO of commit 1cf4d53 on six threads, so r60 is not what
the flow's stages give from r52's routed top; r61 is.
