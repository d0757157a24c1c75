==========================
Isonoe-PCS integration
==========================

Isonoe-PCS is the physical coding sublayer of one of the 18 800G scale-up Ethernet ports of the
accelerator. It sits between the port's eight SerDes lanes on its south edge and the FEC and MAC
neighbor on its north edge, and the system's register master reaches it on its west edge. The
block is a hard macro built in the ASAP7 PDK. It holds eight hardened lane partitions
(``pcs_lane``, ``u_lane0`` to ``u_lane7``) in a row along the south edge, lane 0 at the west end,
and the top ``isonoe_pcs`` with its 16 SRAMs in the north strip above them. In the placement of run
r07 the outline is 516.510 x 193.320 um (2.67:1).

This document states what the chip must provide to the block and what it may rely on. Ports,
protocols and registers are defined in the interface specification, and framing, states and
budgets in the specification. Figures here are the specification's unless a run is named.

Placement in the chip
=====================

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - edge
     - faces
     - pins
   * - south
     - the port's SerDes
     - ``rxN_*`` and ``txN_*`` on M5, straight below the partition pins that they feed, in lane
       order west to east. Each lane's receive pins lie in the west half of its partition and its
       transmit pins in the east half. ``rxN_detect`` lies in the channel west of lane N.
   * - north
     - the FEC and MAC neighbor
     - ``fec_rx_data`` and ``fec_tx_data`` bits 128N+127 to 128N above lane N, on M5.
       ``core_clk`` at the middle of the edge, with ``core_rst_n`` and the other ``fec_``
       handshake pins beside it above the channel between lanes 3 and 4.
   * - west
     - the register master and the tester
     - ``mgmt_clk``, ``mgmt_rst_n``, ``reg_*``, ``test_mode``, ``scan_en``, ``scan_in`` and
       ``scan_out`` on M4

The block routes signals on M1 to M7, has its supply pins on M7 and uses no layer above M7.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 14 18 52

   * - port
     - frequency
     - source
     - requirement
   * - ``core_clk``
     - 1.0625 GHz
     - chip PLL
     - enters at the middle of the north edge. The neighbor's clock latency must be matched to
       this block's, as described below.
   * - ``rx0_clk`` to ``rx7_clk``
     - 830.08 MHz
     - each lane's CDR
     - recovered per lane and asynchronous to every other clock. A clock may be absent while its
       CDR is not locked.
   * - ``tx0_clk`` to ``tx7_clk``
     - 830.08 MHz
     - the port's SerDes transmit PLL
     - all eight from the same PLL at one frequency. The phases may differ, and the clocks are
       asynchronous to core.
   * - ``mgmt_clk``
     - 100 MHz
     - system clock
     - asynchronous to every other clock. It may be absent at power-up.

No clock is divided or multiplexed inside the block, and no phase relation between any two clock
ports is assumed. Every crossing is synchronized inside.

North-edge latency
------------------

The neighbor's buses and LPI signals have 470 ps outside the block in each direction. The block's
own core insertion is planned at about 570 ps, so the budget cannot count from the ``core_clk``
pin. It counts instead from the mean arrival of core at the block's port registers, as between
two registers clocked from one balanced tree. The chip must therefore give the neighbor's port
registers a clock latency equal to this block's mean core arrival at its port registers, at every
corner. Any mismatch comes straight out of the 470 ps. The block's mean arrival at each corner
will be reported with its clock tree, which is not built yet (see `Open items`_).

Transmit clocks
---------------

The eight ``txN_clk`` must come from one transmit PLL at one frequency. Every lane receives
identical transmit slots from the neighbor's single ready and valid handshake, so every lane's
transmit FIFO is filled at the same rate. The FIFO depth of 20 entries and the start level of 8
hold only while every lane also reads at that rate. With transmit clocks 0.3% apart the faster lanes
would underflow about once in 330 words at any FIFO depth (specification, section "Transmit
FIFO").

Receive and register clocks
---------------------------

Each ``rxN_clk`` is the recovered clock of its own lane and needs no relation to any other clock.
A frequency offset of the recovered clock is absorbed, because the receive FIFO is read at the core
rate whenever it holds a word. A lane whose clock is absent presents nothing to the top,
because each crossing stays idle while its far side's hold flag is set. The same holds for
``mgmt_clk``, which may start after the other clocks.

Resets
======

Each clock domain has its own active-low reset pin. Every pin is asserted asynchronously and
released through the block's own eight-stage reset synchronizer on the domain's ungated clock, so
the chip does not need to synchronize the release. The pins may be asserted and released in any
order and at any time. A reset completes once its domain's clock has run for the synchronizer's 8
edges, and the crossing hold handshake then needs both clocks of each crossing to finish.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - reset alone
     - outcome
   * - ``core_rst_n``
     - every core state returns to its reset value and both directions return to quiet. The
       ``fec_`` outputs show no transfer, every lane sends quiet, and register requests end with
       ``reg_error`` until the core hold flag clears, about 3 mgmt and 40 core cycles after the
       reset ends.
   * - ``mgmt_rst_n``
     - the register port's mgmt side is cleared. An access in flight gets no ``reg_ack``, and the
       north and south edges are not affected.
   * - ``rxN_rst_n``
     - lane N loses lock. If data was being released, the output stops and
       ``EVENTS.lock_lost`` is set. The lane hunts again when the receiver is awake.
   * - ``txN_rst_n``
     - lane N sends quiet and its transmit FIFO is emptied. ``fec_tx_ready`` is not affected,
       the neighbor's words for lane N are dropped until the handshake ends, and the far
       receiver then re-hunts that lane.

The specification (section "A reset of one domain") and the interface specification (section
"Resets at the ports") give the full outcome, including the state on the far side of every
crossing. After power-up or a core reset, software should read ``ID`` until the port stops
answering with ``reg_error``.

Port timing
===========

.. list-table::
   :header-rows: 1
   :widths: 40 22 38

   * - ports
     - budget outside the block
     - reference
   * - ``rxN_data`` in, ``txN_data`` and ``txN_quiet`` out
     - 0.45 ns
     - the lane clock
   * - ``fec_*`` in and out
     - 0.47 ns
     - core
   * - ``reg_*`` in and out
     - 4.0 ns
     - mgmt
   * - ``scan_in``, ``scan_out``
     - 30% of the chain's period, 3.0 ns in scan shift
     - the chain's clock

The SDC of each mode references every budget to the mean arrival of the port's clock at the
block's port registers. The SerDes ports have no register at this level, so their budgets count
from the clock at the die pin, and each partition holds its receive data against its own
``rx_clk`` pin. Every port is timed with a ``BUFx4_ASAP7_75t_R`` driver and a 4 fF load.
A weaker driver or a heavier load at the chip level must be timed again. ``rxN_detect`` and the
reset pins are asynchronous and have no budget.

FEC and MAC neighbor
====================

The neighbor encodes and decodes RS(544,514). The block only moves lane words, checks the first
codeword after each wake and inserts and removes the alignment markers. The neighbor must meet the
following obligations.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - obligation
     - detail
   * - symbol dealing
     - the 10-bit symbols of each codeword are dealt round-robin over the lanes, symbol j to lane
       j mod 8, with lane N on bits 128N+127 to 128N. 85 words on the eight lanes hold exactly 16
       codewords, and ``fec_tx_start`` marks the first word of each block.
   * - valid with ready
     - ``fec_tx_valid`` = 1 at every edge with ``fec_tx_ready`` = 1, in the rapid wake phase and in
       data mode. A ready without valid is a protocol error. The lanes then send a zero word and
       ``EVENTS.tx_gap`` is set.
   * - idle codewords during wake
     - encoded idle codewords from the first rapid block after ``fec_tx_lpi`` falls, because the
       far receiver checks codewords during its wake
   * - first frame
     - frames may start in the block of the 25th ``fec_tx_start`` after ``fec_tx_lpi`` falls,
       which is the first data-mode block
   * - receive beats
     - every beat with ``fec_rx_valid`` = 1 is taken. The receive direction cannot be stalled, and
       after a release valid beats may come on consecutive cycles until the buffered rows are read.

``fec_tx_lpi`` requests low-power idle on transmit and ``fec_rx_lpi`` reports it on receive, as
the interface specification states in its sections "Transmit words" and "Receive beats".

SerDes
======

Lane words are 128 bits with bit 0 first on the line, on the lane's own clock in both directions.
``txN_quiet`` = 1 marks the quiet period of low-power idle, during which ``txN_data`` is 0, and the
SerDes is expected to stop transmitting for it so that the far receiver's signal detect falls.

``rxN_detect`` is asynchronous and is synchronized inside. Any lane's detect rising in quiet starts
a receive wake while ``CONTROL.wake_enable`` is 1, and detect low on every lane ends the receive
activity.

The far transmitter sends 24 rapid blocks (2,486.5 ns) before data mode. The worst receive wake,
from the first ``rxN_detect`` to the first released beat, is 1,114 ns, so the far SerDes turn-on
plus this lane's signal detect must fit in the remaining 1.37 us (specification, section "Wake
budget"). A later detect can leave the receiver to lock on normal markers, up to about 210 us
later, with ``EVENTS.wake_late`` set.

Register port
=============

The register port is a request and acknowledge handshake on ``mgmt_clk`` (12-bit byte address,
32-bit data). Outside resets every access is answered within 16 mgmt cycles, and an access that
cannot complete ends with ``reg_error``. An access to a lane in quiet opens that lane's gate and
completes normally. The protocol and the register map are in the interface specification,
section "Register port".

Test
====

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - port
     - use
   * - ``test_mode``
     - static. 1 forces every clock gate open through its test enable. Held at 0 in functional
       operation.
   * - ``scan_en``
     - shift enable, 1 during scan shift. Held at 0 in functional operation.
   * - ``scan_in[111:0]``, ``scan_out[111:0]``
     - one pair a chain. Chains 0 to 14 are the top's core chains and chain 15 its mgmt chain.
       Lane N has chains 16 + 12N to 27 + 12N, of which the first five are rx, the sixth tx and
       the last six core.

In scan shift every clock port runs at 100 MHz from the tester, with ``test_mode`` and ``scan_en``
at 1. A chain never mixes clock domains, so each chain shifts on its own domain's clock pin and the
tester must drive all 18 clock ports. Reset synchronizer flops are not in the chains.

The RTL ties ``scan_out`` low, and the flow stitches the chains after global placement. A lane's
scan flops split into about 2,680 rx, 3,100 core and 200 tx flops, so five rx chains of about 540
flops keep every chain under the 600 above.

Power
=====

The block has one supply domain. Its grid joins the chip's at the supply pins on M7 (straps 0.544
um wide at a 10.8 um pitch). Below them, M6 straps cross the whole block and meet the partitions'
M5 supply pins, and M5 straps meet the SRAMs' M4 supply bars.

Static IR drop within the block is limited to 3% per rail, counted from its M7 supply pins. Because
the drops of the two levels add, the limit is shared as 1.0% inside a partition and 2.0% at the top.
Each SRAM is taken as 1.5 mW, 24 mW for the 16. The drop in the chip's grid up to the block's pins
is not part of this budget.

In quiet every regional gate and both root gates of every lane are closed. The trunk up to the
gates, the always-on tree, the mgmt domain, the running lane clocks up to their root gates, and
leakage remain. The idle standard-cell power must be at most 15% of full load. IR drop and power are
not measured yet (see `Open items`_).

Hand-off views
==============

.. list-table::
   :header-rows: 1
   :widths: 30 26 44

   * - view
     - make target
     - state
   * - lane abstract LEF, ``build/pcs_lane/pcs_lane.lef``
     - ``abstract-pcs_lane``
     - built from the lane's placed database
   * - lane Liberty at SS, TT and FF, ``build/pcs_lane/pcs_lane_{ss,tt,ff}.lib``
     - ``abstract-pcs_lane``
     - built from the lane's placed database in the functional mode, with placement parasitics
       and ideal clocks, so every arc is an estimate
   * - synthesized netlists, ``build/<level>/synth.v``
     - ``synth-pcs_lane``, ``synth-isonoe_pcs``
     - built, before scan stitching and clock trees, and not a hand-off netlist
   * - placed databases, ``build/<level>/place.odb``
     - ``place-pcs_lane``, ``place-isonoe_pcs``
     - built
   * - SDC by mode
     - none, kept in ``constraints/<level>/``
     - ``func.sdc`` and ``scan_shift.sdc`` at each level
   * - GDS, SPEF, final netlists, the top's LEF and Liberty
     - none yet
     - not built

The flow ends at detailed placement with timing repair. Clock trees, scan stitching, routing,
extraction and GDS are not built, so the Makefile has no target yet for GDS, SPEF or the final
netlists, nor for a LEF or Liberty view of the whole block. Those views will come with the routing
stages.

The mode SDCs take their port references from the sign-off command's ``at_mean_arrival``, so they
are read with that command installed. The SRAMs are timed on a model with a typical view only,
with 10% more on-chip variation than other cells, and every SRAM timing figure is an estimate.

Open items
==========

The block is not signed off. Every open check stands in ``signoff/pending`` with its figure. The
items below matter most to integration.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - state
   * - physical build
     - no clock tree, routing, GDS or extracted parasitics. The core insertion, the mean arrival
       at the port registers, the trunk arrival at the eleven gates, hold, IR drop and power are
       not measured.
   * - top setup timing
     - core at -95.8 ps at SS on global-route parasitics (run r07). The RTL has since added a
       register on that path, and no recorded placement has measured it yet. The lane meets setup
       on all three clocks (run r02).
   * - scan
     - chains not stitched, and the lane's rx chains too long for three chains
   * - top utilization
     - the top's own cells fill 17.9% of its free core against the 52% start, because the SRAM
       height fixes the north strip. The conflict is recorded in the design review.
   * - size
     - the lane holds 36,981 cells at synthesis (run r01) against the plan's 24,000, with
       ``HUNT_OFFSETS`` at the smallest accepted value of 16
   * - known limit
     - a receive skew above about 170 words pairs nothing and raises no ``skew_error``, and only
       ``EVENTS.wake_late`` reports it (specification, section "Accepted skew")
