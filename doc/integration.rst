========================
Isonoe-PCS integration
========================

Isonoe-PCS is a hard macro that sits between the eight SerDes lanes of one 800G port on its south
edge and the FEC and MAC neighbor on its north edge, with the register master and the tester on its
west edge. It contains eight hardened lane partitions (``pcs_lane``, instances ``u_lane0`` to
``u_lane7``) in a row along the south edge, lane 0 at the west end, and the top ``isonoe_pcs`` with
its 16 SRAMs in the strip above them. This document states what the chip must provide to the block
and what it may rely on. Ports, protocols and registers are defined in the interface specification,
and the design and its budgets in the specification.

Figures name the run that made them (run table and records under ``runs/``). Release 1.0 is run r48,
built by one ``make signoff`` from a clean checkout. The lane is r80, built in an empty build
folder with every item of its sign-off passing but its outline goal, and built again by make as r81
to the last recorded figure. The top is r82, laid out again by make on the present RTL, with setup,
hold and the core skew across the hierarchy met (see `Sign-off`_). Figures from earlier runs are
marked as such.

Outline and pins
================

Outline
-------

The floorplan script (``flow/isonoe_pcs/floorplan.tcl``) derives the outline from the lane's
abstract and the settings of the top. The lanes stand side by side, each pitch rounded up to the
0.432 um placement grid, which leaves channels of 1.350 um, a 5.670 um channel between lanes 3 and
4 and 1.296 um at each end. The lanes stand two rows (0.54 um) above the die edge, and the row under
them is cut, so that a short M5 wire joins each SerDes die pin to the lane pin above it and the
lanes' row rails continue those of the top. Above the lanes are a 2 um gap, the SRAMs (33.6 um
tall), a 2 um halo and an 8 um pin band, and the height is rounded up to 0.54 um (two rows). Each
lane's two SRAMs stand upright above it with a logic column between them. The core area is the die
less 0.27 um at the north and south edges.

The die of the top is 485.946 x 193.860 um, or 94,205 um2 (r44). This misses the locked goal
of at most 85,000 um2, which cannot be met with the lanes in one row and their SRAMs upright above
them (specification, section "Sizes").

The block uses no metal above M7.

Pin edges
---------

.. list-table::
   :header-rows: 1
   :widths: 10 8 82

   * - edge
     - layer
     - ports and placement
   * - south
     - M5
     - each ``rxN_*`` and ``txN_*`` port (clocks, resets, data and ``txN_quiet``) lies straight
       below the lane N pin that it connects to, at the same x. ``rxN_detect`` lies in the channel
       west of lane N (for lane 0, halfway between the west edge and the lane).
   * - north
     - M5
     - ``fec_rx_data[128N+127:128N]`` and ``fec_tx_data[128N+127:128N]`` spread over the logic
       column between lane N's two SRAMs, receive bits in its west half and transmit bits in its
       east half, on tracks clear of the M5 straps. ``core_clk`` is on an M5 track within 0.5 um
       of the middle of the edge, which is the middle of the channel between lanes 3 and 4.
       ``core_rst_n``, ``fec_rx_valid``, ``fec_rx_start`` and ``fec_rx_lpi`` lie west of it, and
       ``fec_tx_valid``, ``fec_tx_start``, ``fec_tx_ready`` and ``fec_tx_lpi`` east of it, within
       that channel.
   * - west
     - M4
     - level with the north strip, spread evenly from 2 um above the lanes (149.96 um) to 1 um
       below the north edge, from south to north: ``test_mode``, ``scan_en``, ``scan_in[0:111]``,
       ``scan_out[0:111]``, ``mgmt_clk``, ``mgmt_rst_n`` and the ``reg_*`` ports, which therefore
       come at the north end.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 22 14 24 40

   * - port
     - frequency
     - source
     - requirement
   * - ``core_clk``
     - 1.0625 GHz
     - chip PLL
     - neighbor's latency matched at each corner (`North-edge timing`_)
   * - ``rx0_clk`` to ``rx7_clk``
     - 830.08 MHz
     - each lane's CDR
     - none between lanes. A clock may be absent while its CDR is not locked.
   * - ``tx0_clk`` to ``tx7_clk``
     - 830.08 MHz
     - the SerDes transmit PLL
     - all eight at one frequency. Phases may differ.
   * - ``mgmt_clk``
     - 100 MHz
     - system clock
     - may be absent at power-up

No phase relation between any two clock ports is assumed, and the crossings are synchronized
inside. The eight transmit clocks must come from one PLL, because all lanes receive the same
transmit slots and a faster lane would underflow its FIFO at any depth (specification, section
"Transmit FIFO"). In ``scan_shift`` all clock ports run at 100 MHz from the tester.

Port timing
===========

Every port is timed with a ``BUFx4_ASAP7_75t_R`` driver and a 4 fF load. A weaker driver or a
heavier load at the chip must be timed again. The budgets are the time outside the block, minimum
0 and maximum as given, in and out.

.. list-table::
   :header-rows: 1
   :widths: 40 18 18 24

   * - ports
     - ``func``
     - ``scan_shift``
     - reference clock
   * - ``rxN_data``
     - 450 ps
     - 3.0 ns
     - ``rxN``
   * - ``txN_data``, ``txN_quiet``
     - 450 ps
     - 3.0 ns
     - ``txN``
   * - ``fec_*``
     - 470 ps
     - 3.0 ns
     - ``core``
   * - ``reg_*``
     - 4.0 ns
     - 3.0 ns
     - ``mgmt``
   * - ``scan_in[c]``
     - a false path for setup, since with ``scan_en`` at 0 it reaches only SI pins
       (``scripts/check_scan_inputs.tcl``), and 0 for hold
     - 3.0 ns
     - chain c's clock (`Test`_)
   * - ``scan_out[c]``
     - 30% of the period
     - 3.0 ns
     - chain c's clock
   * - ``test_mode``
     - held at 0
     - 3.0 ns
     - static, timed against ``core`` and the lane clocks
   * - ``scan_en``
     - held at 0
     - held at 1
     - static

``rxN_detect`` and the reset pins are asynchronous and have no budget. The ports on ``core`` and
``mgmt`` are written against ``at_mean_arrival`` of their clock, a procedure of the sign-off command
that the SDC sources. The ports on a lane clock (the SerDes pins and the lanes' rx and tx chains,
16 + 12N to 21 + 12N) reach no register of the top, so both mode SDCs write them with ``-clock``
alone and their budgets count from the clock at the die pin.

North-edge timing
-----------------

The 470 ps of the north ports count from the mean arrival of ``core`` at the block's port
registers, not from the ``core_clk`` pin (specification, section "North-edge timing"). The SDC holds
no latency figure. Before the clock tree is built, ``at_mean_arrival core`` refers the delays to
the clock itself. Once it is built, the reference is measured again at each corner from the
propagated arrival, so no single figure holds for all corners.

The chip must therefore clock the neighbor's port registers at the same latency as this block's
mean core arrival at its port registers, at each corner separately. Any mismatch at a corner comes
straight out of the 470 ps at that corner. The only recorded figure is the sign-off command's mean
core arrival of 0.463 ns at SS in ``scan_shift`` on the routed top (r41). No run records it at TT or
FF, so the figures for the chip's clock plan are still to be read from the routed database.

SerDes pins
-----------

In ``func`` the SerDes must change ``rxN_data`` no earlier than the ``rxN_clk`` edge and settle it
within 450 ps after that edge. For ``txN_data`` and ``txN_quiet`` it has 450 ps before its
``txN_clk`` edge for its setup time and the wire, and it must need no hold time after the edge,
since the outputs may change right at it. These budgets count from the lane clock at the die pin
in both modes, in the top's sessions and in a flat session across both levels (sdc-a). Inside, each
lane takes the die's 450 ps plus 30 ps for the top's port buffer and wire, counts ``rx_data`` from
its ``rx_clk`` pin, and holds the data for its whole rx tree with delay cells (r16).

The sign-off command's limits read these ports against the pin too, and its sdc check passes on
r65 (sdc-a).

Core-clock trunk
================

``core_clk`` feeds a trunk of placed buffers that reaches eleven regional gates. No flop is clocked
from the trunk itself.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - gate
     - place
     - clocks
   * - 0 to 7
     - just north of lane N's ``core_clk`` pin
     - the core logic of ``u_laneN``
   * - 8 (deskew)
     - north strip, above the 5.724 um channel between lanes 3 and 4
     - deskew units and the 16 SRAMs
   * - 9 (check)
     - as gate 8
     - codeword check and ``north_rx``
   * - 10 (transmit)
     - as gate 8
     - ``tx_distribution``

The floorplan fixes each gate, the three middle gates one above another 6 um apart, and places
each enable flop 1.5 um west of its gate. The clock stage (``flow/isonoe_pcs/clock.tcl``) makes
each gate an ``ICGx2_ASAP7_75t_L`` and builds the trunk as follows:

* a ``BUFx16f_ASAP7_75t_L`` root buffer about 1 um below the clock pin,
* a west and an east branch buffer (``BUFx16f``) on the row of the lane gates, each driving two
  lane-pair buffers (``BUFx12f``) that clock lanes 0 and 1, 2 and 3, 4 and 5, and 6 and 7,
* a middle branch of two ``BUFx16f`` that runs beside the west branch, so that its wires match the
  long branches, and clocks gates 8 to 10,
* delay buffers ahead of any branch that the router left early by more than 4 ps, up to four rounds,
* three times the minimum width and twice the spacing on M6 and M7 for the trunk nets, because the
  rule deck forbids a wire width that is an even multiple of the minimum.

The deskew, check and transmit gates clock registers along the whole strip, so each drives a placed
spine built like the trunk: a ``BUFx16f`` beside the gate, a branch buffer on each side and a tap
over each lane pair that has loads of that gate, with the trunk's wire rule up to the taps.

Five always-on taps (``BUFx8``), one beside the middle gates and one beside each lane-pair buffer,
clock the wake sequencer, the register bus, the core side of the register port, the core reset
synchronizer, the enable flops and the register stages to the lanes, each register from the nearest
tap. CTS builds the trees below the lane gates, the spine taps and the always-on taps, and each tree
is levelled and matched to the others.

Trunk arrival report
--------------------

``scripts/trunk_arrival.tcl`` reads the routed top at SS and at FF, each corner in a separate
session, and reports the arrival at the clock pin of each regional gate. It is run from the
project's root::

   DATABASE=build/isonoe_pcs/final.odb SPEF=build/isonoe_pcs/final_%s.spef \
     openroad -exit -no_splash -no_init scripts/trunk_arrival.tcl

Without ``SPEF`` it extracts the routed database. ``SDC`` (the functional constraints by default),
``LANE_VIEWS`` (``build/pcs_lane``) and ``ESTIMATE=1`` (placement estimates, for a database that is
not routed) may be set. ``make signoff`` runs it on ``build/isonoe_pcs/final.odb``. The report
prints one ``ARRIVAL`` line a gate and corner (pin, arrival, slew), a table of the eleven gate
clock pins with their SS and FF arrivals, the latest arrival and the spread at each corner, and
then ``PASS trunk arrival`` or ``FAIL trunk arrival`` with the faults, with exit status 1 on a
failure. It fails when a gate is reached after 250 ps or the gates are more than 20 ps apart at
either corner, and when a corner's session fails or reads fewer than eleven arrivals.

.. list-table::
   :header-rows: 1
   :widths: 30 22 22 26

   * - trunk, extracted
     - SS
     - FF
     - run
   * - arrival at the eleven gates
     - 88.7 to 90.4 ps
     - 52.3 to 53.5 ps
     - r48
   * - spread (at most 20 ps)
     - 1.7 ps
     - 1.2 ps
     - r48
   * - arrival at the eleven gates
     - 88.7 to 109.7 ps
     - 52.3 to 65.2 ps
     - r49
   * - spread (at most 20 ps)
     - 21.0 ps
     - 12.9 ps
     - r49
   * - arrival at the eleven gates
     - 88.7 to 90.4 ps
     - 52.3 to 53.5 ps (r55)
     - r52 and r55
   * - spread (at most 20 ps)
     - 1.7 ps
     - 1.2 ps
     - r52 and r55
   * - arrival, the finish stage's parasitics
     - 173.3 to 183.5 ps
     - 114.1 to 129.1 ps
     - r55
   * - spread (at most 20 ps)
     - 10.2 ps
     - 15.0 ps
     - r55
   * - arrival, the finish stage's parasitics
     - 171.6 to 180.6 ps
     - 113.0 to 126.9 ps
     - r65
   * - spread (at most 20 ps)
     - 9.0 ps
     - 13.9 ps
     - r65
   * - arrival, the finish stage's parasitics
     - 195.7 to 220.2 ps
     - 135.8 to 162.6 ps
     - r75
   * - spread (at most 20 ps)
     - 24.5 ps
     - 26.8 ps
     - r75
   * - arrival, the finish stage's parasitics
     - 193.2 to 200.8 ps
     - 129.9 to 139.0 ps
     - r77
   * - spread (at most 20 ps)
     - 7.6 ps
     - 9.1 ps
     - r77
   * - arrival, the finish stage's parasitics
     - 187.4 to 194.8 ps
     - 127.8 to 135.8 ps
     - r80
   * - spread (at most 20 ps)
     - 7.4 ps
     - 8.0 ps
     - r80

The rows of arrival at the eleven gates come from the report's own extraction of the routed
database, which reads the trunk's arrival at about half of what the finish stage's parasitics give;
r55, read both ways, is the comparison. The rows from the finish stage's parasitics are the figures
to plan with (r80 read the report's own way: 88.7 to 93.5 ps at SS, 4.8 ps apart; r82 the same, and
52.3 to 53.9 ps at FF, 1.6 ps apart). The report passes on r48, r52, r55, r63, r65, r77, r80 and r82
and fails on r75 (24.5 ps) and r49, whose gates of lane pairs 2-3 and 6-7 and the
middle three are reached about 20 ps after the others, one trunk delay buffer more. Since r77 the
trim evens out the trunk's branches on the extracted routes by threshold flavor. Across the
hierarchy the core insertion is 492.7 to 576.4 ps at SS on r82, extracted, within its limit, and
the skew 83.7 ps, within its 100 ps budget (r80: 431.0 to 545.9 ps and 115.0 ps, with SRAM clock
pins at both ends, before the ECO levelled early SRAM clocks; r77: 453.5 to
532.6 ps and 79.1 ps; r75: 514.8 to 661.6 ps and 146.8 ps, when the clock stage's leaf lift put
one spine tree about 40 ps after the others; r65: 496.8 to 571.6 ps and 74.8 ps).

Resets
======

Each clock domain has its own active-low reset pin. The pin is asserted asynchronously and released
through an eight-stage reset synchronizer in that domain, on the ungated clock, so the chip need
not synchronize the release.

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - pin
     - synchronizer
     - release
   * - ``core_rst_n``
     - top, on the always-on core tap
     - after 8 core edges, then four stretch edges and a register copy for each of the eleven
       regions and one for the always-on logic. Each lane gets its copy as ``lane_rst_n``, low for
       at least 8 core edges.
   * - ``mgmt_rst_n``
     - top, on ``mgmt_clk``
     - after 8 mgmt edges
   * - ``rxN_rst_n``
     - inside lane N, on its rx root
     - after 8 edges of ``rxN_clk``
   * - ``txN_rst_n``
     - inside lane N, on its tx root
     - after 8 edges of ``txN_clk``

Every other flop has a synchronous reset, and each gate is forced open while its domain is in
reset. The pins may be asserted and released in any order and at any time. A reset takes effect
only with its domain's clock running, so integration must provide the following:

* the domain's clock running after its pin rises until the release has passed the synchronizer
  (and, for ``core_rst_n``, the four stretch edges and the copy register), because the logic behind
  the gates is cleared by these edges,
* both clocks of a crossing running until its hold handshake ends (specification, section
  "Crossing hold handshake"), because each side of the crossing stays idle until then.

A domain whose clock is absent presents nothing to the other domains. No port accepts a transfer
while the logic behind it is in reset. After a core reset, register requests end with
``reg_error`` until about 3 mgmt and 40 core cycles after the reset ends, so software should read
``ID`` until the error stops. What each reset alone does at the ports is stated in the interface
specification (section "Resets at the ports") and its effect on the far side of each crossing in the
specification (section "A reset of one domain").

A transmit reset of one lane alone restarts that lane's transmit FIFO as the specification gives
it (section "Rejoin after a tx reset"), within 3.33 entries of its former level against the other
lanes and with at least 1 entry at a read (design review R-7). A late resolution of both
synchronizers can take 2 entries more, so in rare phases a restarted lane can still run dry at a
block boundary.

Test
====

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - port
     - use
   * - ``test_mode``
     - static. 1 opens every clock gate through its test enable (regional gates, lane root gates
       and FIFO entry gates). Held at 0 in functional operation. Inside the top it passes a delay
       chain of four hold cells, so that it meets hold at the gates in scan shift.
   * - ``scan_en``
     - 1 during shift. Held at 0 in functional operation.
   * - ``scan_in[111:0]``, ``scan_out[111:0]``
     - one pair a chain

A chain never mixes clock domains and shifts on its domain's clock pin, so the tester drives all
18 clock ports at 100 MHz with ``test_mode`` and ``scan_en`` at 1. Reset synchronizer flops are left
out of the chains. The flow stitches the chains after global placement (``flow/scan.tcl``), stops
on a chain longer than 600 flops, and reports each chain's clock, flop count and wire length in
``build/<level>/scan_chains.txt``.

.. list-table::
   :header-rows: 1
   :widths: 22 26 16 18 18

   * - chains
     - owner
     - clock
     - flops a chain
     - run
   * - 0 to 14
     - top
     - ``core``
     - in the scan stage's report
     -
   * - 15
     - top
     - ``mgmt``
     - in the scan stage's report
     -
   * - 16 + 12N to 20 + 12N
     - lane N
     - ``rxN``
     - 534 to 544
     - r16
   * - 21 + 12N
     - lane N
     - ``txN``
     - 200
     - r16
   * - 22 + 12N to 27 + 12N
     - lane N
     - ``core``
     - 514 to 523
     - r16

Two modes are constrained. ``func`` holds ``test_mode`` and ``scan_en`` at 0. ``scan_shift`` holds
``scan_en`` at 1, runs all clocks at 10 ns and times ``test_mode`` as a static input. No committed
SDC constrains capture (``test_mode`` = 1, ``scan_en`` = 0) at any speed. Every lane chain shifts
through in simulation on the routed lane (r16). The project's shift simulation
(``scripts/scan_shift.sh LEVEL``) holds all reset pins high, with ``test_mode`` and ``scan_en`` at
1 and all clocks from the tester. The record of the routed top (r41) does not report it.

Supply
======

The block has one supply pair, VDD and VSS, and its grid joins the chip's at the supply pins on M7,
each strap a pin over its whole length. The top's grid is described below.

.. list-table::
   :header-rows: 1
   :widths: 14 20 16 50

   * - layer
     - width, spacing
     - pitch
     - extent
   * - M7
     - 0.544 um, 0.096 um
     - 10.8 um
     - one VDD and one VSS strap each pitch, first at 2.7 um, across the whole die. These are the
       supply pins.
   * - M6
     - 0.288 um, 0.096 um
     - 5.4 um
     - across the whole die, first at 2.7 um, over the lanes too, where they meet the lanes' M5
       supply pins
   * - M6
     - 0.544 um, 0.096 um
     - 5.4 um
     - over the lane row only, first at 5.4 um, midway between the straps above, ending below the
       lanes' north edge
   * - M5
     - 0.216 um, 0.072 um
     - 2.7 um
     - over the top's cell rows and the SRAMs, first at 0.81 um, crossing the SRAMs' M4 supply
       bars
   * - M1, M2
     - 0.018 um
     - 0.54 um
     - row rails of the top's cells

Each lane's supply pins are its M5 straps, 0.12 um wide at a 5.4 um pitch. The static IR-drop
limit of 3% per rail in the specification is shared between the levels, because their drops add.

.. list-table::
   :header-rows: 1
   :widths: 30 16 30 24

   * - level
     - limit
     - measured
     - run
   * - lane partition
     - 1.0%
     - 0.27%
     - r16, sign-off
   * - lane partition
     - 1.0%
     - passes
     - r48, sign-off
   * - top, added to the lane's
     - 2.0%
     - 2.074% on VSS at lane 7
     - r48, sign-off
   * - top, added to the lane's
     - 2.0%
     - 1.211% on VSS and 1.167% on VDD at lane 7, with the M6 straps over the lane row
     - r49, sign-off
   * - top, added to the lane's
     - 2.0%
     - 1.213% at lane 7
     - r52, sign-off
   * - top, added to the lane's
     - 2.0%
     - 1.21% on VSS and 1.17% on VDD
     - r55, sign-off
   * - sum
     - 3.0%
     -
     -

Each SRAM is taken as 1.5 mW. The top's drop is counted from its M7 supply pins, and the drop in the
chip's grid up to those pins is not part of this budget.

Views
=====

The views are written under ``build/``. ``make views`` builds all of them for both levels. Each
level's settings fix the thread count of every layout stage, so the views repeat exactly whatever
``THREADS`` is, and ``CPUS`` pins the processors.

.. list-table::
   :header-rows: 1
   :widths: 24 26 24 26

   * - view
     - file
     - make target
     - how it is made
   * - GDS
     - ``build/<level>/final.gds``
     - ``finish-<level>``
     - the finish stage writes the DEF, and ``flow/gds.py`` merges the kit's cell layouts and, at
       the top, the lane's GDS. The kit has no layout of ``fakeregfile_128x64``, so the 16 SRAMs are
       empty cells.
   * - netlist
     - ``build/<level>/final.v``
     - ``views-<level>``
     - ``flow/views.tcl`` on the final database, without filler, tap and end-cap cells
   * - SPEF at SS, TT, FF
     - ``build/<level>/final_{ss,tt,ff}.spef``
     - ``views-<level>``
     - written by ``flow/views.tcl`` from one extraction with the kit's single rule file, so the
       three files hold the same parasitics
   * - SDC
     - ``build/<level>/final.sdc``
     - ``views-<level>``
     - the flow's constraints (the functional ones with ``scan_en`` left free) as closed, with
       the tree built, written from an SS session
   * - SDC by mode
     - ``constraints/<level>/func.sdc``, ``scan_shift.sdc``
     - none
     - committed sources, read with the sign-off command installed because they source its
       ``at_mean_arrival``
   * - lane abstract LEF
     - ``build/pcs_lane/pcs_lane.lef``
     - ``build/pcs_lane/pcs_lane.lef`` or ``views``
     - ``flow/abstract.tcl`` on the routed lane, in its SS session. Each layer that the lane
       occupies is written as an obstruction.
   * - lane Liberty at SS, TT, FF
     - ``build/pcs_lane/pcs_lane_{ss,tt,ff}.lib``
     - as the LEF
     - ``flow/abstract.tcl`` on the routed lane with its SPEF and propagated clocks, one corner a
       session, without port drivers, and with the kit's 320 ps slew limit on every pin
   * - early lane LEF and Liberty
     - ``build/pcs_lane/place_views/``
     - ``abstract-pcs_lane``
     - the same script on the placed lane with placement estimates, read by the top's placement
       stages only
   * - block LEF of ``isonoe_pcs``
     - ``build/isonoe_pcs/isonoe_pcs.lef``
     - ``views-isonoe_pcs``
     - ``flow/views.tcl`` on the final database, with each layer that the top occupies written as
       an obstruction. No Liberty of the whole block is written, since chip integration times the
       block flat from its netlists and SPEF.

The SRAMs are timed on a model with a typical view only, with 10% derates in place of the 5% of
other cells, so the SRAM timing figures are estimates.

Every lane output is driven by a buffer beside its pin, held there through repair, so that the
lane's Liberty counts the lane's own wire into each clock-to-output arc. The Liberty carries
that wire as the output pin's capacitance, which a top adds to its own load. Read that way, its
clock-to-output lies within 0.60 ps of the routed lane at SS, 0.60 ps at TT and 0.62 ps at FF on
all arcs (``scripts/check_timing_model.sh``, r80), since it leaves out only the wire's resistance.
Setup, hold and clock latency agree with the routed lane. The flat session reads the lanes'
netlists and parasitics and does not depend on the model. On r48 the FF view's clock-to-output lay
2.8 to 7.5 ps over the flat lane's early path on the 200 lane outputs that end at the top, so the
top's constraints derate the view's arcs by 9% early and 7% late, against 5% on other cells.

The view's input constraints are single values, taken with the lane's own input driver, and do not
follow the slew that the top delivers. The slew limit on the view's pins holds that slew to the
kit's 320 ps. Before it, the top drove ``gate_rx_enable`` into lane 7 at 1,214 ps at FF (r48).

Sign-off
========

The project's sign-off is the ``signoff`` command, run at each level on its configuration::

   signoff run signoff/pcs_lane.toml
   signoff run signoff/isonoe_pcs.toml

Only ``SIGNOFF PASS`` is signed off. ``make signoff`` rebuilds both levels to their views, runs the
command on each, and then the project's own checks (``scripts/run_checks.sh``, the scan shift of
each level, the trunk arrival report and the four-state simulation).

The lane partition r80 ends its sign-off run ``SIGNOFF OPEN``, with every item passing but its
outline goal: setup +6.3 ps at SS and hold +7.4 ps at FF over both modes. The top built on it (r82)
is routed to GDS but not signed off. Its timing, slew and clock checks pass, as do the project's
flat checks, and what stays open is spacing markers beside the trunk, the outline and a fault of the
command's port-buffer item, which stand in ``signoff/pending`` with their
figures. The items that matter most to integration are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - item
     - figure
     - run
   * - timing
     - setup and hold pass in both modes at every corner (setup +10.3 ps at SS, hold +0.1 ps at
       FF). The scan inputs' functional setup is a proven false path and is timed in scan shift.
       Flat timing across both levels passes in both modes at SS and FF.
     - r82, sign-off and flat
   * - core insertion and skew
     - 492.7 to 576.4 ps across the hierarchy, against 600 ps; skew 83.7 ps, against 100 ps
     - r82, flat
   * - clock slew and port skew
     - both pass at every corner
     - r82, sign-off
   * - electrical
     - slew, capacitance and fanout pass; the port-buffer item is a fault of the command
     - r82, sign-off
   * - routing
     - 36 spacing markers beside the trunk's and spines' wires on M6; no open net
     - r82
   * - die area
     - 97,439 um2 against 85,000 um2
     - r82
