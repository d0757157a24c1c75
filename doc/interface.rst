=============================
Isonoe-PCS interface
=============================

Isonoe-PCS meets the SerDes on its south edge, the FEC and MAC neighbor on its north edge and the
system's register master on its west edge. Each edge has its own clock. This document gives every
port of the top ``isonoe_pcs`` and of the lane partition ``pcs_lane``, the protocols on them, the
registers, and the outcome wherever requests can meet. Framing, states and timing budgets are
defined in the specification, and the figures below are not repeated there.

Top-level ports
===============

Every port is driven by ``BUFx4_ASAP7_75t_R`` and loaded with 4 fF in the SDC. N is the lane,
0 to 7, and lane order runs west to east along the south edge.

.. list-table:: South edge, one set for each lane N
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - port
     - dir
     - width
     - clock
     - function
   * - ``rxN_clk``
     - in
     - 1
     -
     - recovered clock, 830.08 MHz
   * - ``rxN_rst_n``
     - in
     - 1
     - none
     - rx domain reset, active low, asserted asynchronously
   * - ``rxN_data``
     - in
     - 128
     - rxN
     - received lane word, bit 0 first on the line, input delay 0.45 ns
   * - ``rxN_detect``
     - in
     - 1
     - none
     - the SerDes sees a signal on the lane, synchronized inside
   * - ``txN_clk``
     - in
     - 1
     -
     - transmit clock, 830.08 MHz from the one SerDes transmit PLL, equal in frequency on every
       lane
   * - ``txN_rst_n``
     - in
     - 1
     - none
     - tx domain reset, active low, asserted asynchronously
   * - ``txN_data``
     - out
     - 128
     - txN
     - transmitted lane word, registered, output delay 0.45 ns
   * - ``txN_quiet``
     - out
     - 1
     - txN
     - 1 while the lane is quiet (``txN_data`` is then 0), registered

.. list-table:: North edge, FEC and MAC neighbor
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - port
     - dir
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.0625 GHz, at the middle of the edge
   * - ``core_rst_n``
     - in
     - 1
     - none
     - core domain reset, active low, asserted asynchronously
   * - ``fec_rx_data``
     - out
     - 1024
     - core
     - received words, lane N at bits 128N+127 to 128N, above lane N
   * - ``fec_rx_valid``
     - out
     - 1
     - core
     - the beat holds data
   * - ``fec_rx_start``
     - out
     - 1
     - core
     - first beat of a block
   * - ``fec_rx_lpi``
     - out
     - 1
     - core
     - the receiver is not releasing data
   * - ``fec_tx_data``
     - in
     - 1024
     - core
     - words to transmit, lane N at bits 128N+127 to 128N
   * - ``fec_tx_valid``
     - in
     - 1
     - core
     - the neighbor presents a word
   * - ``fec_tx_ready``
     - out
     - 1
     - core
     - a word is taken at this edge if valid
   * - ``fec_tx_start``
     - out
     - 1
     - core
     - the word taken at this edge is the first of a block
   * - ``fec_tx_lpi``
     - in
     - 1
     - core
     - request for low-power idle on transmit

Every ``fec_`` output is registered. The north ports have 470 ps outside the block in each
direction, counted from the mean clock arrival at the port registers, which requires the
neighbor's clock latency at its own port registers to match this block's at every corner.

.. list-table:: West edge
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - port
     - dir
     - width
     - clock
     - function
   * - ``mgmt_clk``
     - in
     - 1
     -
     - register port clock, 100 MHz
   * - ``mgmt_rst_n``
     - in
     - 1
     - none
     - mgmt domain reset, active low, asserted asynchronously
   * - ``reg_req``
     - in
     - 1
     - mgmt
     - request, held until ``reg_ack``
   * - ``reg_write``
     - in
     - 1
     - mgmt
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 12
     - mgmt
     - byte address, a multiple of 4
   * - ``reg_wdata``
     - in
     - 32
     - mgmt
     - write data
   * - ``reg_ack``
     - out
     - 1
     - mgmt
     - one-cycle answer, registered
   * - ``reg_rdata``
     - out
     - 32
     - mgmt
     - read data, valid with ``reg_ack``
   * - ``reg_error``
     - out
     - 1
     - mgmt
     - the access failed, valid with ``reg_ack``
   * - ``test_mode``
     - in
     - 1
     - static
     - test mode, forces every clock gate open
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable
   * - ``scan_in``
     - in
     - 112
     - chain's clock
     - scan chain inputs: 0 to 14 top core, 15 mgmt, then lane N's twelve chains from 16 + 12N
   * - ``scan_out``
     - out
     - 112
     - chain's clock
     - scan chain outputs

.. list-table:: Port budgets in ``func``
   :header-rows: 1
   :widths: 44 56

   * - ports
     - budget outside the block
   * - ``rxN_data``, ``txN_data``, ``txN_quiet``
     - 0.45 ns in and out, from the lane clock pin
   * - ``fec_*``
     - 0.47 ns in and out, from the mean arrival of ``core`` at the port registers
   * - ``reg_*``
     - 4.0 ns in and out
   * - ``scan_in``
     - a false path for setup, because with ``scan_en`` at 0 each input reaches only the SI pins
       of scan flops, as ``scripts/check_scan_inputs.tcl`` proves. Timed at 3.0 ns in ``scan_shift``.
   * - ``scan_out``
     - 30% of the period out (3.0 ns in ``scan_shift``)

``rxN_detect`` and the reset pins are asynchronous and have no budget.

Receive beats
=============

A beat is transferred at every core edge where ``fec_rx_valid`` = 1. The neighbor cannot stall the
receive direction. After release, valid beats come at line rate, on 100 of every 128 core cycles on
average, and never carry a marker. Right after a release the rows already in the buffer are read one
a cycle, so valid beats may come on consecutive cycles until that backlog is read.

``fec_rx_start`` = 1 marks the first beat of every block, every 85th valid beat counted from the
first released beat, which has it. ``fec_rx_start`` is 0 while ``fec_rx_valid`` = 0, and
``fec_rx_data`` then holds no defined value.

``fec_rx_lpi`` is 1 whenever the receiver is not releasing data: from reset, in quiet, during wake
and refresh, after a sleep and after an error. It is 0 while data is released. It falls with the
first released beat. It rises 1 to 3 cycles after the last data beat before a SLEEP marker, and
in the cycle after the output stops on a lost lock or a reset.

Transmit words
==============

A word is transferred at a core edge where ``fec_tx_ready`` = 1 and ``fec_tx_valid`` = 1.
``fec_tx_start`` = 1 comes together with ``fec_tx_ready`` when the word transferred at that edge is
the first word of a block. ``fec_tx_ready`` is 0 for the marker beat of each block, and during
quiet, refresh and sleep.

In every state in which ``fec_tx_ready`` can be 1 (the rapid wake phase and data mode) the neighbor
must hold ``fec_tx_valid`` = 1 whenever ``fec_tx_ready`` = 1. A ready edge without valid is a
protocol error. The lanes then send a zero word in that slot, the block keeps its length, and
``EVENTS.tx_gap`` is set.

.. list-table:: Transmit low-power idle
   :header-rows: 1
   :widths: 30 70

   * - event
     - outcome
   * - ``fec_tx_lpi`` = 1 in data mode
     - honoured at the end of the current block when ``fec_tx_lpi`` is 1 at a ``core_clk`` edge
       before the edge that takes the block's 85th word, and at the end of the next block when it
       is first seen at that edge or later. The lanes send a SLEEP marker and 16 zero words and then go quiet,
       and ``fec_tx_ready`` stays 0 from the boundary on.
   * - ``fec_tx_lpi`` = 0 in quiet
     - a wake. The lanes send 24 WAKE blocks with ``fec_tx_ready`` working, then a NORMAL marker
       and data mode. The neighbor sends encoded idle codewords from the first rapid block and
       may start frames in the block of the 25th ``fec_tx_start`` after ``fec_tx_lpi`` fell.
   * - ``fec_tx_lpi`` = 1 during the rapid wake phase
     - honoured at the next block boundary, which ends the wake with a sleep
   * - ``fec_tx_lpi`` = 0 during a refresh
     - a wake. The refresh block in progress is finished, then the 24 WAKE blocks follow. If the
       lanes have already started the sleep that ends the refresh, the sleep is finished and the
       wake follows from quiet.
   * - ``fec_tx_lpi`` = 1 for a short time in data mode
     - a request once seen is kept. The lanes sleep at the boundary, and if ``fec_tx_lpi`` is 0
       again by then, a wake follows from quiet.
   * - ``fec_tx_lpi`` = 0 for fewer than 24 core cycles in quiet
     - no wake. The port opens the transmit gates first and takes the wake only if
       ``fec_tx_lpi`` is still 0 once they have been open for 24 cycles, after which the gates
       close again. The neighbor must therefore hold ``fec_tx_lpi`` at 0 until ``fec_tx_ready``
       rises.

After a core reset the transmitter is quiet, whatever ``fec_tx_lpi`` holds.

Receive low-power idle
======================

A wake starts when any lane's ``rxN_detect`` is high in quiet while ``CONTROL.wake_enable`` is 1.
Setting the bit while a detect is high therefore starts a wake, and so does leaving a core reset
with a detect high.
Detect low on every lane ends the receive activity. If the output has reached a SLEEP marker,
that is the normal end. If data is being released without one, the output stops within 64 core
cycles and ``EVENTS.detect_lost`` is set. Detect low on some lanes only changes nothing at once,
and those lanes then lose lock through missed markers.

A lane whose ``rxN_clk`` stops loses its lock within about 12 core cycles, whatever its detect
shows, unless its last delivered beat was its SLEEP marker. If data is being released, the output
stops, ``EVENTS.lock_lost`` is set, ``fec_rx_lpi`` rises and the receiver returns to waking while
any detect is high. The lane hunts again once its clock is back, and no row is released from the
time the lane stopped until the lanes pair again.

A far end may wake at any time after its SLEEP marker while detect stays high. Whatever the line
carries in the quiet, the wake is then released within the wake limit counted from its first WAKE
marker. This holds as well for a sleep that came before every lane had locked, including a SLEEP
marker sent after a single REFRESH or WAKE block or after a core reset, for a lane whose
``rxN_rst_n`` was asserted in the quiet, and for a lane whose ``rxN_clk`` stopped in the quiet. If that clock is back only during
the wake, the limit counts from the lane's first WAKE marker after it, provided at least eight WAKE
markers, a full fast pass of the hunt, reach the lane from there on. The fast hunt behind this ends
one rapid period after the far end's rapid phase, or up to a full fast pass later, and a wake that
is not released by then goes on as a wake on a far end already in data mode, locking through the
slow passes. If no lane delivers a WAKE or REFRESH marker, the fast hunt lasts until the release or
the close, and the lanes lock on a far end in data mode through fast passes, within 288.4 us of the
hunt's start. This is also how a far end already in data mode is found when the port leaves a core
reset with a detect high or when a detect rises from low.

Register port
=============

Protocol
--------

The master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``, and holds all four
stable until ``reg_ack``. ``reg_ack`` is a one-cycle pulse, and ``reg_rdata`` and ``reg_error`` are
valid in that cycle. ``reg_rdata`` is 0 when ``reg_error`` = 1 and holds no defined value for a
write. The
master drops ``reg_req`` in the cycle after ``reg_ack`` and may raise it again one cycle later.
Outside resets, every access is answered within 16 mgmt cycles. A top register is answered
about 6 mgmt cycles after ``reg_req`` rises, and a lane register about 7 with the lane's gate
closed.

Addresses are byte addresses of 32-bit registers. The top's registers lie at 0x000 to 0x0FF and
lane N's at 0x100 + N x 0x100, with the offset in ``reg_addr[7:0]``. An access to an address in the
top's range that holds no register, or to 0x900 to 0xFFF, ends with ``reg_error`` = 1. An access to
an unmapped offset of a lane reads 0, ignores a write, and ends without error. A write to a
read-only register is ignored and ends without error.

Top registers
-------------

.. list-table::
   :header-rows: 1
   :widths: 9 20 8 63

   * - addr
     - name
     - access
     - fields (reset)
   * - 0x000
     - ``ID``
     - RO
     - [31:0] 0x49534E01
   * - 0x004
     - ``CONTROL``
     - RW
     - [0] wake_enable (1), [1] refresh_enable (1)
   * - 0x008
     - ``STATUS``
     - RO
     - [2:0] receive state, [5:4] transmit state, [15:8] lanes locked, [23:16] lanes detecting
   * - 0x00C
     - ``EVENTS``
     - W1C
     - [0] wake_late, [1] skew_error, [2] check_failed, [3] lock_lost, [4] detect_lost,
       [5] rehunt, [6] lane_timeout, [7] tx_gap (all 0)
   * - 0x010
     - ``WAKE_LIMIT``
     - RW
     - [15:0] core cycles (2125)
   * - 0x014
     - ``WAKE_TIME``
     - RO
     - [15:0] core cycles from the start of the last wake to its release, saturating (0)
   * - 0x018
     - ``REFRESH_INTERVAL``
     - RW
     - [15:0] quiet time before a refresh, in units of 64 core cycles (1000)
   * - 0x01C
     - ``REFRESH_LENGTH``
     - RW
     - [15:0] core cycles for which refresh blocks are requested (1400)
   * - 0x020
     - ``SKEW``
     - RO
     - [6:0] skew in words at the last pairing (0)
   * - 0x024
     - ``CHECKS``
     - RO
     - [15:0] codeword checks passed, [31:16] checks failed, both saturating (0)

Bits not listed read 0 and ignore writes.

.. list-table:: ``CONTROL`` fields
   :header-rows: 1
   :widths: 24 76

   * - field
     - meaning
   * - wake_enable
     - 1 lets a detect in quiet start a receive wake. 0 keeps the receiver in quiet and does not
       stop a wake already started.
   * - refresh_enable
     - 1 lets the transmitter send a refresh every ``REFRESH_INTERVAL`` in quiet

.. list-table:: ``STATUS`` codes
   :header-rows: 1
   :widths: 24 76

   * - field
     - codes
   * - receive state
     - 0 quiet (also while closing, and for 16 cycles after a SLEEP marker with detect high),
       1 waking, 2 refresh, 3 checking, 4 data
   * - transmit state
     - 0 quiet (also while opening), 1 refresh, 2 wake, 3 data. During a sleep the code of the
       state before it is kept.
   * - lanes locked
     - bit N is lane N's ``lane_rx_locked``. After a closing every bit is 0 until the next wake,
       because the closing holds ``lane_rehunt`` with the rx gates open until the lanes have
       dropped their flags, within about 12 core cycles of its start.
   * - lanes detecting
     - bit N is lane N's synchronized ``rxN_detect``

.. list-table:: ``EVENTS`` bits
   :header-rows: 1
   :widths: 24 76

   * - bit
     - set when
   * - wake_late
     - a wake has run ``WAKE_LIMIT`` core cycles without release
   * - skew_error
     - a pairing measured more than 96 words of skew
   * - check_failed
     - a codeword try failed
   * - lock_lost
     - a lane lost lock while data was released
   * - detect_lost
     - detect fell on every lane while data was released, without a SLEEP marker
   * - rehunt
     - all 16 codewords of a block failed and every lane re-hunts
   * - lane_timeout
     - a lane gave no answer within 32 core cycles
   * - tx_gap
     - a transmit slot was granted without ``fec_tx_valid``

Lane registers
--------------

.. list-table::
   :header-rows: 1
   :widths: 9 20 8 63

   * - offset
     - name
     - access
     - fields (reset)
   * - 0x00
     - ``LANE_STATUS``
     - RO
     - [0] locked, [1] slow pass, [10:4] offset, [17:16] last marker type, [31:24] last marker
       count (all 0). Slow pass is 1 during a slow pass and, once locked, shows the pass whose
       compare found the lock. Offset, type and count are taken when a marker beat is delivered,
       and the offset is the lock offset that aligned that marker.
   * - 0x04
     - ``LANE_CONTROL``
     - RW
     - [2:0] marker tolerance (3), [6:4] lock miss limit, where 0 acts as 1 (3)
   * - 0x08
     - ``LANE_COUNTS``
     - RO
     - [15:0] markers delivered, wrapping, [31:16] lock losses, saturating (0). A lock loss is a
       fall of ``lane_rx_locked`` while ``lane_rehunt`` is 0.
   * - 0x0C
     - ``LANE_TX_COUNTS``
     - RO
     - [15:0] transmit underflow words, saturating, also cleared by a reset of the lane's tx
       domain (0), [31:16] reserved, reads 0

A write of ``LANE_CONTROL`` reaches the rx domain as qualified data (the write toggles a flag that
is synchronized into rx). The new tolerance and miss limit apply to every compare after the
write's ``reg_ack``, and a compare in progress during the write may use either value. The rx side
also takes both fields in every rx cycle while ``lane_rehunt`` is high, and when its reset ends.
Any number of writes made in quiet, during a wake before the hunt starts, or while the lane's rx
domain is in reset therefore apply from the first compare of the next hunt.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - write of 1 to an ``EVENTS`` bit in the cycle in which hardware sets it
     - the set wins and the bit stays 1. Bits written 0 are unchanged.
   * - read of a register in the cycle in which hardware updates it
     - the read returns the value before the update
   * - a counter at its limit
     - saturating counters stay at 0xFFFF. ``LANE_COUNTS[15:0]`` wraps.
   * - ``WAKE_LIMIT`` written during a wake
     - the running wake is compared with the new value from the cycle after the write. A value
       at or below the cycles already counted sets ``EVENTS.wake_late`` at once.
   * - ``CONTROL.wake_enable`` cleared during a wake
     - the wake goes on. The next wake from quiet waits for the bit.
   * - ``REFRESH_INTERVAL`` written in quiet
     - the quiet time already counted is compared with the new value from the cycle after the
       write
   * - ``REFRESH_LENGTH`` written during a refresh
     - the running refresh keeps its length, and the new value applies from the next refresh
   * - access to a lane whose gate is closed
     - the gate is opened, the access waits until the gate has been open for 4 core cycles and
       then goes to the lane through the lane's register stage. The gate closes 16 cycles after
       the access ends unless the wake sequencer needs it.
   * - the wake sequencer closing or opening a lane gate during an access to that lane
     - the gate stays open until the access ends
   * - a lane that does not answer within 32 core cycles at its pins
     - ``reg_ack`` with ``reg_error`` = 1, and ``EVENTS.lane_timeout`` is set. The register bus
       counts 34 cycles from its request, which include the two cycles of the lane's register
       stage.
   * - access to a lane while its rx or tx domain is in reset, or in the first cycle after
     - performed normally, because the lane registers are in the core domain. ``LANE_STATUS``
       shows the lane unlocked. The rx side takes the current ``LANE_CONTROL`` value when its
       reset ends.
   * - request while ``mgmt_rst_n`` is low
     - not taken, no ``reg_ack``
   * - request in the first cycle after ``mgmt_rst_n`` rises, or while the mgmt side's hold
       handshake is pending
     - waits until the handshake ends, at most 64 mgmt cycles after the reset, and is then
       performed once
   * - request while ``core_rst_n`` is low, or while the core hold flag is seen in mgmt (about 3
       mgmt and 40 core cycles after the core reset ends)
     - ``reg_ack`` with ``reg_error`` = 1 at once. Nothing is accessed.
   * - request in the first core cycle after the core hold flag clears
     - performed normally
   * - core reset during an access
     - ``reg_ack`` with ``reg_error`` = 1, unless the answer had already reached the mgmt side.
       A write that reached its register before the reset is undone by the reset.
   * - mgmt reset during an access
     - no ``reg_ack``. The core access completes and its answer is dropped, so a write may have
       taken effect.
   * - ``fec_tx_lpi`` = 1 during the rapid wake phase
     - the wake ends at the next block boundary with a sleep
   * - ``fec_tx_lpi`` falling in the cycle in which a refresh falls due
     - the wake is taken. No refresh is sent.
   * - ``fec_tx_lpi`` falling during a refresh
     - the refresh block in progress is finished and the wake follows
   * - a WAKE marker during a receive refresh
     - the receiver continues the wake from it and releases as after any wake
   * - a lane's lock lost while data is released
     - the output stops at once, ``EVENTS.lock_lost``, and the receiver wakes again while detect is
       high
   * - a rehunt during checking
     - every lane re-hunts with a fast pass and the wake goes on

Resets at the ports
===================

No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset
     - what the ports show during the reset and after it
   * - ``core_rst_n``
     - ``fec_rx_valid`` = 0, ``fec_rx_start`` = 0, ``fec_rx_lpi`` = 1, ``fec_tx_ready`` = 0,
       ``fec_tx_start`` = 0. Every lane sends ``txN_quiet`` = 1 and ``txN_data`` = 0 from a few tx
       cycles after the reset starts, when it sees the core hold flag. Register requests
       end with ``reg_error``. After the reset both directions are in quiet.
   * - ``mgmt_rst_n``
     - ``reg_ack`` = 0, and requests wait as stated above. The north and south edges are not
       affected.
   * - ``rxN_rst_n``
     - lane N loses lock. If data was being released, the output stops and ``EVENTS.lock_lost`` is
       set. After the reset the lane hunts again when the receiver is awake.
   * - ``txN_rst_n``
     - ``txN_quiet`` = 1 and ``txN_data`` = 0 during the reset and its hold handshake. Lane N's
       transmit FIFO is emptied on both sides and its sequencer keeps its block count.
       ``fec_tx_ready`` is not affected, and the neighbor's words for lane N are discarded until
       the handshake ends. Outside quiet the lane then writes again from word 77 of a block of
       slots or of a refresh block, or takes its sleep words at once, with the same marker counts
       as the other lanes. It resumes once its FIFO holds 8 entries or its quiet entry, and the
       far receiver re-hunts that lane.

The reset of each domain is held for 8 edges of the domain's clock after the pin rises.

Partition ports
===============

Every core-side port of ``pcs_lane`` is registered inside the partition, so a partition port path
is one flop to the pin or the pin to one flop.

.. list-table:: Partition port budgets in ``func``
   :header-rows: 1
   :widths: 44 56

   * - ports
     - budget outside the partition
   * - ``rx_data``
     - 480 ps in, the die's 450 ps and 30 ps for the top's port buffer and wire, counted from
       ``rx_clk`` at the partition pin
   * - ``tx_data``, ``tx_quiet``
     - 480 ps out, the die's 450 ps and 30 ps for the top's port buffer and wire
   * - ``lane_*``, ``cfg_*``, ``gate_*`` (core)
     - 35% of the core period, 329.4 ps, in and out
   * - ``lane_rx_reset``, ``lane_tx_reset``
     - 35% of the lane period, 421.6 ps
   * - ``scan_*``
     - 30% of the chain's period (3.0 ns in ``scan_shift``)

``rx_rst_n`` and ``tx_rst_n`` are asynchronous and bounded like a crossing.

The receive data are the only partition inputs timed against the clock pin rather than the mean
register arrival. The SerDes launches them against the clock it sends beside them, and the top has
no register of its own on them, so the partition must hold its data for the whole of its rx tree
(about 150 ps at FF). It does so with delay cells between the pins and the first registers, which
costs nothing in setup because the capture registers sit a full tree behind the pin.

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 10 54

   * - port
     - dir
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock from the lane's regional gate
   * - ``lane_rst_n``
     - in
     - 1
     - core
     - core reset, synchronized at the top and low for at least 8 core edges
   * - ``rx_clk``, ``rx_rst_n``, ``rx_data``
     - in
     - 1, 1, 128
     - rx
     - as ``rxN_*`` at the top, reset raw from the pin
   * - ``tx_clk``, ``tx_rst_n``
     - in
     - 1, 1
     -
     - as ``txN_*`` at the top, reset raw from the pin
   * - ``tx_data``, ``tx_quiet``
     - out
     - 128, 1
     - tx
     - as ``txN_*`` at the top
   * - ``gate_rx_enable``, ``gate_tx_enable``
     - in
     - 1, 1
     - core
     - root gate enables from always-on flops at the top
   * - ``lane_rx_data``
     - out
     - 128
     - core
     - received data word
   * - ``lane_rx_valid``
     - out
     - 1
     - core
     - ``lane_rx_data`` holds a data word
   * - ``lane_rx_marker``
     - out
     - 1
     - core
     - a marker beat, described by the next three ports
   * - ``lane_rx_type``, ``lane_rx_count``, ``lane_rx_count_ok``
     - out
     - 2, 8, 1
     - core
     - the marker's type, count and count check
   * - ``lane_rx_locked``
     - out
     - 1
     - core
     - the rx lock flag, synchronized and registered
   * - ``lane_rehunt``
     - in
     - 1
     - core
     - hold the hunt in its start state
   * - ``lane_fast_hunt``
     - in
     - 1
     - core
     - hunt in fast passes only, and restart a slow pass as a fast one
   * - ``lane_tx_data``, ``lane_tx_valid``
     - in
     - 128, 1
     - core
     - a slot from distribution
   * - ``lane_tx_ready``
     - out
     - 1
     - core
     - the lane accepts a slot three cycles later
   * - ``lane_tx_start``
     - out
     - 1
     - core
     - a slot granted now is the first word of a block
   * - ``lane_tx_own``
     - out
     - 1
     - core
     - a slot granted now is for the lane's own word and is not offered to the neighbor
   * - ``lane_tx_lpi``, ``lane_tx_refresh``
     - in
     - 1, 1
     - core
     - requests for sleep and for refresh blocks, the same for every lane
   * - ``lane_tx_quiet``
     - out
     - 1
     - core
     - the sequencer is in quiet and the tx side has read the quiet entry
   * - ``lane_rx_reset``, ``lane_tx_reset``
     - out
     - 1, 1
     - rx, tx
     - hold flags of the rx and tx domains
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 8, 32
     - core
     - configuration bus request
   * - ``cfg_ack``, ``cfg_rdata``
     - out
     - 1, 32
     - core
     - configuration bus answer
   * - ``scan_mode``
     - in
     - 1
     - static
     - ``test_mode`` from the top, on every gate's test enable
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 12, 12
     - chain's clock
     - chains 0 to 4 rx, 5 tx, 6 to 11 core

Receive beats to deskew
-----------------------

In each core cycle a lane presents at most one beat. ``lane_rx_valid`` = 1 marks a data word.
``lane_rx_marker`` = 1 marks a marker, whose data is not valid, described by ``lane_rx_type``,
``lane_rx_count`` and ``lane_rx_count_ok``, which are bits 7 to 0, 9 to 8 and 10 of ``lane_rx_data``
and mean something only on a marker beat. The two are never 1 together, and the top cannot stall
them. Only words after lock are delivered, and the marker that produced the lock is the first marker
beat.

``lane_rehunt`` is a level from the lane's register stage, an always-on flop at the top. While it is
1 the hunt is held in its start state (unlocked, group 0, fast pass) and nothing is delivered. The
top holds it high in quiet and for a re-hunt, each time for at least 8 core cycles with the rx gate
open. In a closing with the rx gate open it rises 15 core cycles before ``gate_rx_enable`` falls,
so the lane drops ``lane_rx_locked`` before its gates close.

``lane_fast_hunt`` is also a level from the lane's register stage. The lane registers it at its port
and passes it through a two-flop synchronizer into the rx domain. While it is 1 every pass of the
hunt is fast. A slow pass in progress when it rises restarts at group 0 as a fast pass, and a fast
pass in progress goes on. When it falls, the pass in progress is finished and the passes that follow
are slow. The top holds it at 1 on every lane from the first SLEEP marker that any lane delivers,
or from the start of a wake that opens on a detect that was low, until the release, until every
detect falls, or until the wake sequencer's rapid-phase count ends, about one rapid period after the
far end's rapid phase. A core reset clears it.

Transmit slots
--------------

``lane_tx_ready`` in core cycle n means that the lane accepts a slot in cycle n+3, and
``lane_tx_valid`` = 1 in cycle n+3 is that slot. The top grants a slot to every lane exactly when
all eight were ready, and the lanes' slots are identical. ``lane_tx_start`` in cycle n says that a
slot granted from cycle n is the first word of a block. ``lane_tx_own`` in cycle n says that a slot
granted from cycle n carries no word of the neighbor, because the lane writes its own word (the
marker out of quiet, refresh payload, sleep fill or the quiet entry) in it. The top reads both
flags from lane 0 and raises ``fec_tx_ready`` only for a grant without ``lane_tx_own``. The marker
that follows a block of slots or a refresh block is written in the cycle after its 85th word without
a grant. The ready's block and own terms depend only on grants, so they are the same on every lane,
and the first ready of a block follows the 85th word of the previous one, or the grant of the WAKE
marker out of quiet, on every lane in the same cycle.

``lane_tx_lpi`` = 1 requests sleep at the next block boundary, and ``lane_tx_refresh`` = 1 in quiet
requests refresh blocks. The top closes ``gate_tx_enable`` only when every lane reports
``lane_tx_quiet`` = 1, and opens it at least 8 core cycles before it drops ``lane_tx_lpi`` or raises
``lane_tx_refresh``.

Gate enables and reset flags
----------------------------

``gate_rx_enable`` and ``gate_tx_enable`` each pass a two-flop synchronizer on the ungated root
clock and are ORed with the domain's own reset and the core hold flag before the root gate.
``lane_rx_reset`` and ``lane_tx_reset`` are the hold flags of the rx and tx domains. The top
synchronizes them and keeps the lane's core gate open while either is set.

Configuration bus
-----------------

The top raises one lane's ``cfg_req`` and holds it, with ``cfg_write``, ``cfg_addr`` and
``cfg_wdata`` stable, until after ``cfg_ack``. ``cfg_ack`` is a one-cycle pulse with ``cfg_rdata``
valid in that cycle, and comes 2 core cycles after ``cfg_req``, never later than 4. The top drops
``cfg_req`` 3 cycles after ``cfg_ack``, because the answer and the request each pass the lane's
register stage, and a lane answers a request only once however long it stays high.
