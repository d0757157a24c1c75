r63: the newest top, r62's ECO database through the trim of commit 4584ee0
==========================================================================

r63 ran the trim of commit 4584ee0 (three threads) on r62's ECO database, that is r52's routed top
through the ECO of commit a064922 and the detailed route of commit 53a0586, then finish, GDS and
views. Against r62's trim it counts the shift of the mean core arrival that the clock swaps make,
and holds every path from an input port to 16 ps more hold, since the sign-off counts the north
inputs from its own register near the mean (r62: 14 ps apart at FF). A first trim at 5 ps more
changed nothing against r62's.

The trim's log::

    trim: 2176 port registers, 29.6 ps from the mean arrival (guard 46.1 ps)
    trim: 36 endpoints under the hold target of 2.0 ps
    (ten clock buffers: six up the spine8 tap1 tree for u_deskew_control/candidate_previous[4]/SI,
     three for the deskew SRAM's write data, and lane 2's match buffer core_match3_1 to RVT)
    trim: 10 cells to a slower flavor for hold, 10 clock buffers to a faster one for hold, 0 leaf
          buffers to a faster one for slew, 17 cells to a faster one for setup, 0 swaps taken back
    trim: port registers 29.9 ps from the mean arrival, mean 2.7 ps earlier at SS and 0.9 ps at FF
    trim: hold left at u_lane3/scan_in[0] -3.4 ps
    trim: worst hold 2.13 ps at u_deskew_control/candidate_previous[4]$_SDFF_PN0_/SI

The one line left is the trim's own reading with the 16 ps added to an input port's path; the
sign-off reads that path inside its limit (below). Flow timing after the trim: setup +2.3 ps on
core, +6.4 ps on rx, hold +2.1 ps; 37,226 cells, 16.3% SLVT. A sign-off run with ``--only slack``
before the full run read setup +6.4 ps and hold +1.43 ps.

The full sign-off run (``signoff run signoff/isonoe_pcs.toml -j 8 --record``) ended SIGNOFF OPEN:
25 checks pass, and routing, electrical, sdc and goals fail only on their pending rows.

.. list-table::
   :header-rows: 1

   * - check
     - r55
     - r62
     - r63
   * - slack
     - setup -11.0 ps, hold -11.5 ps at FF on 27 endpoints
     - hold -1.752 ps at FF on fec_tx_data[190]
     - passes: setup +13.0 ps, output setup +6.4 ps (scan_out[104]), hold +1.43 ps (scan_in[6]
       into u_north_rx), output hold +28.9 ps
   * - clocks
     - clock-pin slew 61.9 ps at TT on one pin
     - passes
     - passes: slew at most 54.5 ps at TT; port registers 29.9 ps from the mean at SS, 23.5 ps at FF
   * - routing
     - 389 M6 and 24 M7 spacing markers
     - 400 M6 and 28 M7, no open net
     - 400 M6 and 28 M7, no open net (pending)
   * - electrical
     - port buffers (tool)
     - port buffers (tool)
     - port buffers (tool, pending); slew at most 0.3157 ns against 0.32
   * - sdc, goals
     - limits misstatement; outline 94,205 um2
     - the same
     - the same (pending)
   * - parasitics, lvs, drc, ir (VSS 1.21%, VDD 1.17%), bench, coverage, mutants, gatesim, power,
       crossings, equiv and the rest
     - pass
     - pass
     - pass

The project's checks on r63's final database (``JOBS=2 scripts/run_checks.sh isonoe_pcs``,
``scripts/scan_shift.sh isonoe_pcs``, and ``scripts/trunk_arrival.tcl`` with the finish stage's
parasitics): core insertion 501.8 to 577.9 ps across the hierarchy and skew 76.1 ps, lane clocks,
utilization (32.8%), SLVT share (16.3%), idle power (6.7%), gray bounds, scan inputs, port buffers,
the shift of all 112 top chains and the trunk (173.3 to 183.5 ps at SS, 10.2 ps apart; 14.9 ps at
FF) pass. Flat timing passes at SS in both modes and fails at FF on hold: -4.4 ps on 4 endpoints in
the functional mode and on 16 in scan shift, all from input ports (scan_in[6] into
u_north_rx/fec_rx_data[39], fec_tx_data[190] and [179] into the transmit distribution). The flat
design counts those inputs from a mean arrival over the top's and the lanes' registers together,
so its reference register differs from the sign-off's, as it differed from the trim's on r62.
