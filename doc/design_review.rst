=====================
Design review
=====================

The plan was reviewed before design work by working concrete cases through it: area and pin
counts against the floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards. Each fault below is shown by a failing case. The fixes are
part of the specification. A second review of the revised plan found six more cases (R-1 to R-6),
whose fixes are also in the specification.

The result column gives only what has been run. Bench runs are named as in the testbench and were
run on the frozen RTL of commit 2e86353 with the testbench of commit 3446bbf, where all twelve pass.
Layout runs are named by their id in the run table, and "sign-off" means the sign-off command's run
on the routed lane. A check that nothing has run yet says so.

.. list-table::
   :header-rows: 1
   :widths: 6 24 7 22 19 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covering test or run
     - result
   * - DR-1
     - Rapid markers repeat every 103.6 ns, so at about 80 ns of skew a lag of 73.6 ns cannot be
       told from a lead of 30 ns. Lanes locking in groups 0 and 7 are 725 ns apart, and an
       address recorded at lock is overwritten 4.7 times.
     - high
     - every marker carries a block count, each lane records every marker, and pairing by count
       starts once all lanes are locked. The accepted skew, 96 words, is derived from the buffer.
     - wake runs with locks in groups 0 and 7, skew at 60 to 75% of the period, a lag of 97 line
       words (96 written, releases) and of 98 (97 written, reports and does not release)
     - ``wake_groups`` passes (lanes 4 to 7 in group 7 lagging 61 words, 71% of the period, wake
       923.4 ns), and so does ``wake_group7`` (956.4 ns). ``skew_bound`` passes: a lag of 97
       releases with ``SKEW`` 96, and 98 sets ``skew_error`` with ``SKEW`` 97 and does not release.
   * - DR-2
     - At a bit error rate of 1e-4, 42% of checked codewords hold an error, and a failed check
       sent every lane back to the hunt (1.03 us became 2.0 us). An exact marker compare missed
       on some lane in about 10% of wakes.
     - high
     - a failed check keeps locks and pairing and tries the next codeword, a re-hunt follows only
       16 consecutive failed tries, and the compare accepts up to 3 bit errors (false-match rate
       1.86e-24 a compare)
     - wake runs with errors in the checked codeword and in markers, each printing ``FIGURE
       wake_ns`` under 2000
     - ``bit_errors`` passes (3 pattern errors, count errors, 5 errors on one marker, codeword 0
       failing, wake 542.1 ns). ``tolerance`` passes at every offset of a group.
   * - DR-3
     - In quiet every gate is closed, so a read of lane 2 at 0x300 never gets ``reg_ack`` and the
       port stays blocked.
     - high
     - the register bus opens the lane's gate for the access, and an access with no answer
       within 32 cycles ends with ``reg_error``
     - reads and writes to every lane in quiet, during wake, and in the first cycle after each
       reset
     - ``registers`` passes with lanes closed and waking, and ``resets`` passes with an access in
       the first cycle after each reset
   * - DR-4
     - ``rx3_rst_n`` pulsed in quiet leaves the old lock behind a closed gate, a ``core_clk`` that
       starts after reset leaves gated logic uninitialized, and with ``mgmt_clk`` absent at
       power-up the core side took a random request.
     - high
     - gates forced open in reset, synchronized resets of at least 8 edges, and every crossing's
       receiver idle while the sender's hold flag is set
     - each reset alone in quiet and in traffic, power-up with ``mgmt_clk`` and one ``rxN_clk``
       held off, the four-state simulation after reset
     - ``resets`` passes (each domain alone in traffic and in quiet, a short core reset, power-up
       with ``mgmt_clk`` and ``rx3_clk`` held off). The four-state simulation passes: no control output
       of the top is unknown after reset through quiet, register accesses, a transmit wake and a
       receive wake that releases data, and a planted unreset ``reg_error`` fails it.
   * - DR-5
     - An enable flop on the trunk node (about 250 ps) talks to leaves at about 570 ps, so 320 ps
       of skew appears on those paths.
     - high
     - no flop on the trunk. Enables launch from always-on leaf flops beside each gate, the
       always-on tree is balanced to the gated leaves, and the hop into the ICG is a gating check.
     - flat skew script over every core flop, gating-check slack at SS
     - the gating checks at the eleven enables hold 322 to 487 ps of slack at SS on global-route
       parasitics (r33). The always-on registers hang on five taps along the trunk (r36). The core
       skew is over the 100 ps on the routed top (r37): the trees lose their balance between the
       clock stage's global route and the route stage's.
   * - DR-6
     - A check at the middle pulls 8 x 128 read bits about 190 um along a strip that already
       carries 2,048 north bits, and its 45 ns read uses 37 of the 128 buffer words.
     - medium
     - each column computes its lane's partial S0 and S1, and 20 bits a lane go to the middle
     - check results against the model on clean and corrupted codewords, congestion map of the
       placed top
     - every waking bench run checks the released data against the model, and ``bit_errors``
       passes with codeword 0 failing. The placed top has no global-route overflow (r32); with the
       clock trees in, the row over the SRAMs overflowed at a layer adjustment of 0.25 and routes
       at 0.15 (r33).
   * - DR-7
     - A marker before every 85-word block gives 850 x 85/86 = 840.1 Gb/s, under the 849 Gb/s goal.
     - medium
     - one NORMAL marker leads 256 blocks in data mode (849.96 Gb/s), rapid markers only in wake
       and refresh
     - bench run ``workload`` (``rx_gbps``, ``tx_gbps``), a refresh run with no release and
       ``fec_rx_lpi`` high
     - ``workload`` passes with ``rx_gbps`` 849.96 and ``tx_gbps`` 849.96, timed over a whole
       normal-marker period. ``lowpower`` passes with a refresh that releases nothing.
   * - DR-8
     - The wake goal was read from one run, so a worse wake in a later run went unseen.
     - medium
     - the goal is on the worst wake, ``bench_max_wake_ns``
     - every waking run prints ``FIGURE wake_ns``, the goal itself
     - the eight waking runs print ``FIGURE wake_ns``, the worst 960.1 ns (``workload``), and the
       sign-off goal on ``bench_max_wake_ns`` passes
   * - DR-9
     - At 35% of the period a partition's ``rx_`` and ``tx_`` ports would close with 747 ps inside,
       where the die's 0.45 ns leaves 718.6 ps, so a path could pass the partition and fail at the
       top.
     - medium
     - those ports keep the die's budget plus the short top wire
     - partition sign-off timing with those budgets, flat timing at the top
     - the lane's sign-off timing on the routed lane passes with these budgets at SS, TT and FF
       in both modes (r14, r16; since r16 the receive data count from the lane's pin). Flat timing
       of the routed top (r37) reads the receive inputs 221.2 ps late at SS, because in a flat
       session the top's constraints count the SerDes budget from the mean arrival at the lanes'
       rx registers rather than from the pin.
   * - DR-10
     - The sign-off tool allows a synthesized netlist 1.5 times the planned size, so the planned
       48,000 and 36,000 cells admit three times the estimates.
     - medium
     - none. The planned sizes are twice the estimates on purpose, because synthesis settings
       alone move the count by half. The estimates are held by the cell-count table.
     - cell counts at the first synthesis, which also confirm ``HUNT_OFFSETS``
     - 36,981 cells at synthesis (r01), 1.54 times the estimate and within the planned 48,000.
       ``HUNT_OFFSETS`` stays at 16.
   * - L-1
     - The core insertion budget had no share for the regional gate.
     - low
     - the gate gets 40 ps and the trees below it 300 ps
     - trunk arrival report and core insertion of the routed top
     - on the routed and extracted top the trunk reaches the eleven gates in 88.7 to 109.7 ps at
       SS, 21.0 ps apart, against 20 ps (r37).
   * - L-2
     - A utilization figure could be read by either of the plan's measures or the tool's.
     - low
     - every figure names its measure
     - floorplan check in CI
     - the floorplan check names its measure. It passes on the lane's current global placement
       at 59.4% and fails on the top of r07 at 17.9% against 52%.
   * - L-3
     - The setup uncertainties were not exactly 3% of each period.
     - low
     - set to exactly 3% in the limits
     - sign-off lock and SDC checks
     - the lock check passes. The early sign-off's SDC check passes the uncertainties in both
       modes at three corners, on the lane's current global placement and the top's current
       synthesized netlist.
   * - L-4
     - A transmit FIFO of 16 entries might not cover the ready loop.
     - low
     - the depth is derived from the ready loop in the specification, 20 entries
     - bench run ``workload`` with no underflow
     - ``workload`` passes, with no transmit underflow under load
   * - L-5
     - On wake the receive FIFO could fill before its reader's gate opened.
     - low
     - a partition's core gate opens before its rx root gate
     - bench run ``lowpower``
     - ``lowpower`` passes
   * - L-6
     - A wake that never completes had no end.
     - low
     - the wake limit sets a status bit (R-1 replaced the return to quiet)
     - bench run ``restart``
     - ``restart`` passes but its wake ends before the limit. ``registers`` passes with
       ``wake_late`` set during a wake that cannot release, and that wake goes on.
   * - L-7
     - The time to lock on a far end already in data mode was not stated.
     - low
     - up to 8 normal-marker periods, about 210 us, stated in the specification
     - bench run ``restart``
     - ``restart`` passes, locking in a slow pass 1,234.3 ns after reset, with the far end's next
       NORMAL marker placed just after the fast pass. The 210 us bound itself is not run.
   * - L-8
     - The kit's ``fakeregfile_128x64`` model has other ports and ORs writes.
     - low
     - the project writes its own model of the macro
     - bench on RTL and on netlists
     - the bench passes on the RTL with the project's model, and the sign-off gate-level runs pass
       on the routed lane's netlist from every start. The top has no final netlist yet.
   * - outline
     - The 33.6 um SRAM height fixes the north strip, so with partitions at 1:2.5 and 58% the
       outline is near 2.6:1 and the top's own cells fill about 13 to 20% of the free area against
       the 52% start.
     - medium
     - not resolved. The outline is set at RTL freeze from the measured areas by the plan's rules,
       and both figures are reported against the requirements.
     - first floorplan and placement of the top
     - r07: die 516.510 x 193.320 um (2.67:1), the top's own cells at 16.7% of the free core at
       floorplan and 17.9% placed, against 52%. Not resolved.
   * - R-1
     - A receiver that starts while the far end is already in data mode sees markers only every
       21,761 words. The fast hunt misses them, and the wake limit returned it to quiet, so it
       never locked.
     - high
     - slow hunt passes after a failed fast pass, and the wake limit only sets ``wake_late``
       while detect is high
     - bench run ``restart``
     - ``restart`` passes with a slow-pass lock, and ``registers`` with a wake that goes on after
       ``wake_late``
   * - R-2
     - Nothing defined what the neighbor sends during a wake or when its frames may start.
     - high
     - a rapid wake phase of 24 blocks with ready working and encoded idle codewords, frames from
       the 25th ``fec_tx_start``
     - bench runs ``workload`` and ``lowpower``
     - ``workload`` and ``lowpower`` pass
   * - R-3
     - With about 570 ps of insertion, the north-edge outputs cannot meet 0.47 ns counted from
       the clock pin.
     - high
     - the budget counts from the mean clock arrival at the port registers (``at_mean_arrival``
       in the SDC), and the neighbor's matched latency is a stated integration requirement
     - sign-off timing at the slow and fast corners
     - the lane's SerDes and north ports pass at SS, TT and FF on the routed lane (r14). At the
       top the north inputs of the transmit region miss hold after the trees (r35), because its
       leaves sit up to 90 ps after the mean arrival that the budget counts from. The same rule
       cannot be applied to the SerDes pins at the top: their only registers are inside the lanes,
       so the budget counts from the clock, and the receive inputs missed hold by 112.8 ps at FF
       (r34, r35). Since r16 the lane times its receive data from its own pin and carries the
       delay for its tree, and the routed top has no receive-input hold miss (r37).
   * - R-4
     - The receiver could not tell which codeword was the last before quiet.
     - medium
     - a SLEEP marker at a block boundary and 16 fill words, and the output ends at it
     - bench run ``lowpower``
     - ``lowpower`` passes, with the output ending at the SLEEP marker
   * - R-5
     - One side of a crossing could reset without the other seeing it, a short core reset could
       be missed by mgmt, and a tx reset in quiet left stale words behind.
     - high
     - the crossing hold handshake, with the far side's gate opened while the flag is pending
     - bench run ``resets``
     - ``resets`` passes
   * - R-6
     - Gray pointer bits from core into rx and tx were bounded at 1,204.7 ps, longer than the
       941.2 ps source period, so a pointer could seem to step back.
     - medium
     - every Gray pointer bit is bounded at the shorter period, 941.2 ps in both directions,
       which also meets the one-destination-period rule
     - the SDC and the Gray-bound timing script
     - the SDC bounds every Gray pointer bit at 941.176 ps in both directions, and the early
       sign-off finds every path between clocks timed or bounded at both levels. The Gray-bound
       script passes on the routed lane (20 bits, worst slack 802.5 ps) and, flat, on every lane of
       the placed top (160 bits).
