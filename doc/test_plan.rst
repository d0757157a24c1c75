================
Test plan
================

The top ``isonoe_pcs`` is verified by one self-checking testbench, ``tb/isonoe_pcs_tb.sv``,
written from the specification and the interface specification. Its reference model,
``model/isonoe_model_pkg.sv``, holds the far transmitter, the RS(544,514) encoder and syndromes,
the receive scoreboard at the north edge, a checker for each transmit lane and the register map.
The lane partitions are simulated as their RTL inside the top, so every copy of ``pcs_lane`` is
tested where it stands.

Testbench
=========

The far transmitter builds the line of every lane word by word (markers with their counts, data
blocks of 16 codewords dealt over the lanes, sleep fill and quiet) and places it at each lane's
bit offset and word delay. Rules on the far transmitter flip marker or data bits, or replace
words, in chosen blocks. Every released beat at ``fec_rx`` must be the next row that the far end
sent, starting at a block boundary, with ``fec_rx_start`` on the first row of each block. Each
transmit lane is checked word by word against the neighbor's words, the markers and their counts,
the sleep fill and quiet. Register reads are compared with the register model. While a domain is
in reset, the ports behind it are checked to accept nothing (``fec_rx_valid`` and ``fec_tx_ready``
low, ``reg_ack`` low, ``txN_quiet`` high with zero data).

A run is selected with ``+test=NAME`` and ends with ``BENCH PASS`` or ``BENCH FAIL``. Each run has
a watchdog. A run that wakes the receiver prints every wake with the bound that its hunt groups and
skew allow, and ``FIGURE wake_ns`` with its worst wake, which must stay under 2,000 ns. The runs
are listed in ``design.json`` and run by the sign-off command's bench, coverage, mutants and gate
simulation checks.

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 16 64 20

   * - run
     - covers
     - figures
   * - ``workload``
     - a wake, then both directions in data mode at line rate for a whole normal-marker period,
       and a sleep from data mode on both sides
     - ``wake_ns``, ``rx_gbps``, ``tx_gbps``, ``load_from_ns``, ``load_to_ns``
   * - ``quiet``
     - every lane quiet after reset, and a detect too short to wake
     - ``quiet_from_ns``, ``quiet_to_ns``
   * - ``wake_group7``
     - every lane locking in the last hunt group, ``WAKE_TIME``, and the state and lock flags after
       a sleep
     - ``wake_ns``
   * - ``wake_groups``
     - lanes locking in groups 0 and 7 with a lag of 61 words, and a lane whose recovered clock
       stops as its detect falls
     - ``wake_ns``
   * - ``skew_bound``
     - a lag of 97 line words, which releases, and of 98, which sets ``skew_error``
     - ``wake_ns``
   * - ``bit_errors``
     - marker errors within the tolerance and in the type and count fields, and a failing first
       codeword
     - ``wake_ns``
   * - ``resets``
     - each domain's reset alone, in traffic and in quiet, with an access in the first mgmt cycle
       after each (see below), and the power-up with ``mgmt_clk`` and ``rx3_clk`` held off
     - ``wake_ns``
   * - ``registers``
     - every register in quiet and during a wake, unmapped addresses, closed lane gates, and the
       outcomes where a write meets a hardware update. Its wake never releases (a lag of 98
       words), so it prints no wake figure.
     -
   * - ``errors``
     - lock lost in data, marker words inside data, a transmit gap, transmit underflow, detect
       lost and re-hunts
     - ``wake_ns``
   * - ``lowpower``
     - sleep, refresh and wake on both sides, a wake during a refresh and a wake straight after a
       sleep
     - ``wake_ns``
   * - ``restart``
     - a receiver that leaves reset while the far end is in data mode
     - ``restart_ns``
   * - ``tolerance``
     - the marker compare at the largest tolerance at every offset of a group, the lock miss
       limit, and ``LANE_CONTROL`` written twice while the rx gates are closed
     -

Resets
======

Every reset pin is driven alone unless a row names several. The pin rises just before a falling
edge of ``mgmt_clk``, so the access that follows raises ``reg_req`` on that edge and is sampled on
the first rising edge after the reset ends. An rx reset in traffic starts shortly after the lane
has delivered a marker, so the lane cannot lock again on its next marker before the access has
read ``LANE_STATUS``. During the rx resets the far end stays in its rapid wake phase, so each lane
finds a marker again within a few marker periods and the output is released again before the next
reset. The tx resets in traffic fall in data mode.

.. list-table::
   :header-rows: 1
   :widths: 14 20 36 30

   * - reset
     - applied
     - access in the first mgmt cycle after, and its expected outcome
     - further checks
   * - ``core_rst_n``
     - in traffic, 20 ns
     - read of ``ID``, ends with ``reg_error``
     - north outputs idle during the reset, the port answers normally once the core hold flag has
       cleared, ``WAKE_LIMIT`` back to its reset value, a new wake releases
   * - ``mgmt_rst_n``
     - in traffic, 25 ns
     - read of ``WAKE_LIMIT``, waits for the hold handshake and returns the value held in core
     - no ``reg_ack`` during the reset, north and south traffic go on
   * - ``rx0_rst_n`` to ``rx7_rst_n``, one at a time
     - in traffic, 5 ns
     - lanes 0, 2, 4 and 6: read of ``LANE_STATUS``, no error and the lane unlocked. Lanes 1, 3,
       5 and 7: write of ``LANE_CONTROL``, no error, and the value reads back after the next
       release.
     - the output stops, ``EVENTS.lock_lost``, a new release, and after all eight exactly one lock
       loss in every lane's ``LANE_COUNTS``
   * - ``rx1_rst_n``, 15 times
     - in traffic, 5 ns, starting on each rx edge from the arrival of a marker at the pin until
       it has left the FIFO
     - read of ``LANE_STATUS``: the lane unlocked, and either the marker of the reset with its type
       and an offset of 0 or the lock offset, or the marker before it with the lock offset
     - the lane locks again at its own offset on a later marker, exactly one lock loss for each
       reset, a new release with correct data
   * - ``tx0_rst_n`` to ``tx7_rst_n``, one at a time
     - in traffic, 5 ns
     - lanes 0, 2, 4 and 6: read of ``LANE_TX_COUNTS``, 0. Lanes 1, 3, 5 and 7: read of
       ``STATUS``, receive state data and transmit state wake or data.
     - ``txN_quiet`` and zero data during the reset, the lane resumes within 500 ns
   * - ``tx0_rst_n`` to ``tx7_rst_n``, one at a time, a second time
     - in traffic, 5 ns, at other points of the block
     -
     - after each lane resumes it sends every later neighbor word in order with no zero word,
       and 2 us later ``LANE_TX_COUNTS`` is 0 on every lane
   * - ``tx0_rst_n`` to ``tx7_rst_n`` together
     - in traffic, 5 ns
     -
     - every lane resumes
   * - ``rx0_rst_n`` to ``rx7_rst_n`` together
     - in traffic, as lane 2's marker is read on the core side
     - read of lane 2's ``LANE_STATUS``, as for ``rx1_rst_n`` above
     - every lane counts a lock loss
   * - ``core_rst_n``
     - in quiet, 8 core cycles
     - read of ``ID``, ends with ``reg_error``
     - the port answers normally within 20 mgmt cycles
   * - ``mgmt_rst_n``
     - in quiet, 25 ns
     - read of ``ID``, no error
     -
   * - ``mgmt_rst_n``
     - during a read of a lane register
     - no ``reg_ack`` for the cut access
     - the port answers normally within 80 mgmt cycles
   * - ``core_rst_n``
     - during a read of a lane register
     - ``reg_ack`` with ``reg_error``, or the register's value
     - the port answers normally within 80 mgmt cycles
   * - ``rx0_rst_n`` to ``rx7_rst_n`` together
     - in quiet, behind closed gates
     - read of lane 1's ``LANE_STATUS``, no error
     - ``STATUS`` shows no lane locked
   * - ``tx0_rst_n`` to ``tx7_rst_n`` together
     - in quiet, behind closed gates
     - read of lane 4's ``LANE_CONTROL``, its reset value
     - the next wake sends no stale word
   * - ``tx1_rst_n`` and ``tx3_rst_n``
     - held across a core reset and released during a wake
     -
     - both lanes resume with the same neighbor word, the same number of tx cycles after their
       resets
   * - power-up
     - ``mgmt_clk`` and ``rx3_clk`` held off
     - the first access once ``mgmt_clk`` runs
     - north outputs idle, register reset values

All of these are in the run ``resets``.

Lock flags after a closing
==========================

After a sleep that closes the receiver, ``STATUS`` must show no lane locked and no lane detecting,
and every ``LANE_STATUS`` must show the lane unlocked with the SLEEP marker that it delivered last
(run ``wake_group7``). In ``wake_groups`` the recovered clock of lane 6 stops in the edge at which
its detect falls, so that lane never sees the closing's ``lane_rehunt``. ``STATUS`` must then show
lane 6 alone locked in quiet, also after its clock runs again, and the next wake must release with
every lane at its own offset.

Known misses
============

Two runs fail on the present RTL.

In ``resets`` the second pass of single tx resets fails. A lane that refills alone after its reset
starts reading at 8 entries while the other seven lanes hold the level that the room term allows,
and because all lanes take identical slots it keeps that lower level for the rest of data mode. At
block boundaries its FIFO then runs dry, it sends a zero word and counts an underflow, and its words
reach the far end one word late from there. This contradicts the transmit FIFO section of the
specification, which states that the level only rises after a tx reset. Whether a single restart
runs dry depends on where in the block it falls, which is why every lane is reset at two points.

In ``tolerance`` the last check fails. ``LANE_CONTROL`` reaches the rx domain through a toggle,
and the rx side takes the value when it sees the toggle change. Two writes made while the lane's
rx root gate is closed flip the toggle twice, so the rx side sees no change when its clock runs
again and keeps its old tolerance and miss limit, while ``LANE_CONTROL`` reads the new value. The
interface specification states that a written value applies to every compare after the write's
``reg_ack``. The run writes tolerance 5 and then 2 in quiet, and the lanes lock on markers with 5
errors, at the tolerance of 7 that they held before.
