r58: the trim as a threshold-flavor swap on r55's ECO database
==============================================================

r56 showed that a trim that inserts and resizes cells on the routed top does not converge in its
detailed route (r54: 952 markers, r56: 200). r58 ran the trim of commit d86c63c instead
(``trim_mode vt_swap``, ``flow/trim_swap.tcl``): cells only change threshold flavor, which in
ASAP7 keeps the footprint, the pins and every wire, so no route follows. It ran on a copy of r55's
ECO database with its extracted parasitics (four threads), then finish, GDS and views.

Trim (flow timing, r55's extracted parasitics, pins' input capacitance updated)::

    after the ECO: setup -25.4 ps, hold -11.5 ps, 0 slew and 0 capacitance misses
    trim: 10 cells to a slower flavor for hold, 5 clock buffers to a faster one for hold,
          15 cells to a faster one for setup, 10 swaps taken back
    trim: hold left at g_deskew[2].u_deskew_lane/u_sram_low/u_ram/wdata_in[36] -0.3 ps
    trim: hold left at g_deskew[2].u_deskew_lane/u_sram_low/u_ram/wdata_in[59] -0.2 ps

The hold misses that stayed are a lane's output pin straight into a deskew SRAM's write data
through an RVT hold buffer, where no data cell has a slower flavor; the clock pass swapped the
SRAM's clock buffers (``core_sram_clock11``, ``core_sram_repeater1``) and three buffers higher in
the spine8 tap1 tree (``clkbuf_0_core_spine8_tap1_net``, ``core_match13_1``,
``core_spine8_tap1``) to SLVT. With the clock pass limited to three levels (an earlier trial of
the same stage) hold stayed at -3.3 ps on 10 endpoints.

A sign-off run on r58's final database without drc and the RTL checks (not recorded, not a full
run):

.. list-table::
   :header-rows: 1

   * - check
     - r55
     - r58
   * - slack
     - setup -11.0 ps, hold -11.5 ps at FF on 27 endpoints
     - setup passes (+2.04 ps); hold -0.288 ps at FF on 2 endpoints (the two above)
   * - clocks
     - clock-pin slew 61.9 ps at TT on one pin; port skew passes
     - slew 61.8 ps at TT on the same pin; port skew 47.49 ps at FF against 47.06 on 4 of 2,062
       north port registers (``u_north_rx/fec_rx_data[506]`` 47.5 ps after the mean)
   * - routing
     - 389 M6 and 24 M7 spacing markers beside the trunk
     - unchanged (389 and 24)
   * - placement, grid, parasitics, corners, lvs, macros, power, ir, constrained, exceptions
     - pass
     - pass

Cause of the new port-skew miss: the three spine8 tap1 swaps made several hundred core registers
earlier, which moved the mean core arrival earlier; the north port registers, already the latest
(43 ps after the mean at TT), were not under those buffers and ended 0.4 ps past 5% of the period.

Fix, in ``flow/trim_swap.tcl`` after r58: each clock-network swap is kept only while the port
registers stay within the guard (5% of the period less 1 ps) of the mean arrival at both corners,
measured as the constraints' port budgets measure it, or no farther than before; and a clock pin
over 60 ps of slew at SS has its leaf buffer take a faster flavor under the same guards (the
pin above reads 65.8 ps at SS, 61.8 ps at TT, behind a BUFx16f LVT leaf buffer 29 um away).
