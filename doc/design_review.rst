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
       clock stage's global route and the route stage's. Matched again by the ECO on the
       extracted routes, every core flop and SRAM clock pin of both levels falls within 501.5 to
       584.7 ps at SS, 83.1 ps of skew, flat over the routed top (r55), and within 496.8 to
       571.6 ps, 74.8 ps of skew, on r65.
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
       SS, 21.0 ps apart, against 20 ps (r37), and in 88.7 to 90.4 ps, 1.7 ps apart (r55), both read
       by the report's own extraction. On the finish stage's parasitics the trunk reaches them in
       173.3 to 183.5 ps, 10.2 ps apart, at SS on r55 and r63, and in 171.6 to 180.6 ps, 9.0 ps
       apart, on r65. The core insertion is at most 571.6 ps, flat (r65).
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
     - stated in the specification: after a core reset with detect high the lanes hunt in fast
       passes and lock within 288.4 us
     - bench run ``restart``
     - ``restart`` passes, locking in a fast pass 1,029.1 ns after reset, with the far end's first
       NORMAL marker in the group-0 dwell of the second fast pass. The 288.4 us bound itself is not
       run.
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
     - ``resets`` passes since the fix of R-7. Before it, the run failed once it reset every
       lane's rx and tx alone in traffic, because a lane whose tx side was reset alone ran dry
       at a block boundary (R-7).
   * - R-6
     - Gray pointer bits from core into rx and tx were bounded at 1,204.7 ps, longer than the
       941.2 ps source period, so a pointer could seem to step back.
     - medium
     - every Gray pointer bit is bounded at the shorter period, 941.2 ps in both directions,
       which also meets the one-destination-period rule
     - the SDC and the Gray-bound timing script
     - the SDC bounds every Gray pointer bit at 941.176 ps in both directions, and the early
       sign-off finds every path between clocks timed or bounded at both levels. The Gray-bound
       script holds each bit to the shorter of its source and destination periods. It passes on
       the routed lane (20 bits, worst slack 802.5 ps) and, flat, on every lane of the placed top
       (160 bits), and fails on the lane when the transmit write pointer is bounded by the tx
       period (1,204.706 ps) or by 1,300 ps.
   * - R-7
     - A tx reset of one lane alone leaves its transmit FIFO about 4 entries below the other
       lanes', against the specification's transmit FIFO section, so it underflows at a block
       boundary, shifts its stream by one word and counts 2 in ``LANE_TX_COUNTS``.
     - high
     - a lane whose FIFO was cleared outside quiet drops its slots up to slot 77 of a block and
       starts reading at 8 entries, the level that the other lanes have at that slot in 85% of
       reads, with slot 84 readable and the next block not yet. Its empty FIFO never withholds a
       slot while it waits, so the rejoin cannot stall the lanes.
     - bench run ``resets`` (every lane reset at two points of a block), and
       ``tests/tx_levels/run.sh`` (``resets`` and ``lowpower`` at nine sets of tx phases)
     - ``resets`` passes, with ``LANE_TX_COUNTS`` 0 on every lane. Before the fix the restarted
       lanes held about 4 entries less than the others and reached 0. After it every restarted
       lane is within 3.33 entries of its former level against the others, in all nine phase
       sets, and the least level at a read after a restart is 1 (3 before any restart), with no
       underflow (commit 3391eb0, and the same on fac8cdf and 6288c0a). A late resolution
       of both synchronizers can remove 2 more, so a restart can still run dry in rare phases.
       Open in that case.
   * - R-8
     - ``LANE_CONTROL`` reaches the rx side through a toggle, so two writes while the rx gate is
       closed flip it twice and the rx side keeps the old tolerance while the register reads the
       new one, against the interface's "applies to every compare after ``reg_ack``".
     - medium
     - the rx side reloads the control in every rx cycle while ``lane_rehunt`` is high, so writes
       in quiet, before the hunt starts in a wake, or during an rx reset take effect when the
       hunt starts. A reload that meets a write is followed by the reload of that write's toggle.
     - bench runs ``tolerance``, ``registers`` and ``resets``
     - all three pass. The interface states the rule for each case. One case remains open: two
       writes while a lane's recovered clock is stopped and ``lane_rehunt`` stays low flip the
       toggle twice unseen, and the rx side keeps the old tolerance. The mutant that inverts
       ``u_regs.after_reset`` reloads the control in every cycle and behaves correctly there, so
       no bench check can catch it without failing the present RTL (test plan, mutants that no
       run catches).

Register stages after the freeze
================================

The register stages beside the lanes (``u_lane_stage0`` to ``u_lane_stage7``), the longer lane
timeout and the rx gates held open through closing (commit c1d3429) were reviewed against the
requirements and the specification's budgets. The bench was run on that commit's RTL and testbench,
where all twelve runs pass with a worst wake of 960.1 ns. Two short directed simulations were run
outside the repository: the register bus with one lane stage and the lane's ``lane_regs``, and the
wake sequencer through a closing. Path timing was read on a placement of the frozen RTL made by the
present flow (place stage, not a numbered run), with ideal clocks and placement parasitics. Nothing
has been placed or timed with the stages.

.. list-table::
   :header-rows: 1
   :widths: 6 24 7 22 19 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covering test or run
     - result
   * - S-1
     - In the placed frozen RTL the source ``u_reg_bus/cfg_write`` sits at x = 40 um and the pin
       ``u_lane7/cfg_write`` at x = 464 um. The path arrives at 454.9 ps, of which the last net
       alone takes 178.9 ps with a 537 ps slew at the pin. A stage beside lane 7, where the
       specification puts it, keeps that whole wire in one cycle and only exchanges the lane pin's
       setup arc (49.2 ps in the placed lane view at SS) for a flop's (about 12 to 60 ps for
       ``SDFHx1`` at SS). That gains at most about 37 ps of the -118.3 ps of r39. The same holds
       for ``lane_rehunt`` and ``lane_tx_lpi`` from the wake sequencer (x = 102 to 131 um), and
       for the answer from the stage to the register bus's decode. The flow does not place the
       stages, so where they land is left to global placement.
     - high
     - each stage is placed where it splits the longest leg from its source in two (for lane 7
       near x = 250 um), or a second stage is added, the same on every lane so that the lanes
       still see each broadcast in the same cycle. The floorplan script fixes the locations, as it
       does for the enable flops, the specification states them, and the floorplan check holds
       them.
     - placed and routed top: slack from ``u_reg_bus`` and ``u_wake_sequencer`` to the stages, from
       the stages to the lane pins, and from the stages to ``u_reg_bus``
     - r41, extracted, SS, func: the timing-driven placer spread each far stage between the
       register bus (x = 97.5 um) and its lane (stage 7 from 146.8 to 439.5 um). The worst slack
       into a stage is +189.0 ps (stage 7) and out of one +152.9 ps (stage 0 to ``u_reg_bus``),
       and no stage path is among the top's misses
   * - S-2
     - ``STATUS`` in the interface specification says that every "lanes locked" bit reads 0 after
       a closing. The specification adds that a lane whose recovered clock stops with its detect
       keeps its flag, and the integration notes ask nothing of ``rxN_clk`` after
       ``rxN_detect`` falls. From ``lane_rehunt`` at its pin the lane needs about 10 core cycles
       to drop ``lane_rx_locked`` (input register, two rx synchronizer flops, the hunt, two core
       synchronizer flops and the output register), against the 15 given.
     - low
     - the interface specification states the condition, and the integration notes ask for
       ``rxN_clk`` to run for at least 16 core cycles after ``rxN_detect`` falls
     - a closing with one lane's rx clock stopped as its detect falls, and ``STATUS`` read in quiet
     - not run
   * - S-3
     - The interface specification honours ``fec_tx_lpi`` at the next block boundary, "or at the
       one after it when the request comes in the last slots of a block", without a count. The
       stage adds a core cycle to that path (the lanes now take the request on the fourth core
       edge), so the window grows by one cycle while the text reads the same.
     - low
     - the window is stated in core cycles before the end of a block
     - ``lowpower`` with ``fec_tx_lpi`` raised in each of the last six cycles of a block
     - not run
   * - S-4
     - The committed testbench passes on the frozen RTL just as on commit c1d3429, all twelve runs
       with the same eight wake figures (960.1 ns worst). No run therefore shows the closing
       change (``STATUS`` with no lane locked after a sleep), the stage's added cycles or the
       34-cycle timeout.
     - medium
     - a bench check of ``STATUS`` in quiet after a sleep, seen to fail on the frozen RTL. The
       timeout bound needs a lane that answers late, which the bench cannot make, so it rests on
       the directed simulation below.
     - ``lowpower`` or ``quiet`` with that check, run on both RTL versions
     - not run
   * - S-5
     - The integration notes still give the worst receive wake as 1,114 ns, while the
       specification now gives 1,116 ns. The 1.37 us left for the far SerDes turn-on and signal
       detect still holds (2,486.5 - 1,116 = 1,370.5 ns).
     - low
     - the figure is brought in line with the specification
     - none needed
     - open

Checked without a fault:

* Configuration bus. In the directed simulation a lane read answers at the lane's pins 2 cycles
  after its request, the request stays high 3 cycles after the answer, the lane answers once, and
  a write to ``LANE_CONTROL`` reads back. With a lane model answering k cycles after the request at
  its pins, k = 31 completes and k = 32 ends with ``reg_error``, the same bound as the frozen
  register bus without stages. A lane access now ends 5 core cycles after the bus request instead
  of 3, well inside the 16 mgmt cycles that the interface specification allows.
* Resets. Each stage's control flops reset to their sources' values (``lane_rehunt`` 1,
  ``lane_tx_lpi`` 1, ``lane_tx_refresh`` 0, ``cfg_req`` 0, ``cfg_ack`` 0). Every copy of the core
  reset is released on the same edge, and the lane's own core reset one cycle later, so no request
  can reach a lane in reset, since the register bus needs at least 5 cycles from idle to a request.
  A core reset clears the register bus, the stages and the lanes together. After a mgmt reset the
  core access still ends, at the latest by the 34-cycle timeout, and its answer is dropped. The rx
  and tx resets do not reach the stages. ``resets`` passes.
* Closing. In the directed simulation ``lane_rehunt`` rises at cycle 175, ``gate_rx_enable`` and
  the deskew and check gate requests fall at 191 (16 cycles, 15 at the lane pins), and the lane
  core gate request at 208. With detect lost during opening, ``gate_rx_enable`` stays 0.
* Wake budget and lock flags. Only ``lane_rehunt`` passes a stage on the wake path, which adds one
  core cycle (43 cycles, 1,116 ns against 2 us). ``lane_rx_locked`` and the marker beats go from
  the lane straight to ``deskew_lane``, so the lock-flag path stays at 5 core cycles against 6.
* Marker meeting an rx reset. ``lane_rx_locked`` is held low by the core side's idle flag, and
  ``deskew_lane`` drops its lock and clears its marker history on the edge that would register the
  marker's match, so that marker never pairs. This was read, not simulated.
* Scan. The stages have synchronous resets only. The synthesized top of commit c1d3429 keeps 78
  flops in each stage (624 in all), none merged across lanes, because each stage is a unit with its
  own module. Shared among the top's 15 core chains they come to about 400 flops a chain, under
  600. The scan stage and the shift of the top were not run.
* Clock. The clock stage hangs every always-on register on its nearest tap, one at the middle and
  one at each lane pair, so a stage takes the tap of its lane pair. The gate enables rightly pass
  no stage, being crossings bounded at one lane period.
* Idle power, estimated and not measured. A stage flop in quiet costs about 1 uW at SS on its clock
  pin (the internal energy and the 0.46 fF pin of ``SDFHx1`` at 1.0625 GHz), so 624 flops and their
  share of the always-on tree add about 1 mW, and leakage adds 14 uW. The r37 figure of 18.97 mW
  against 302.34 mW (6.3%) would become about 6.6%, against 15%.
* Four-state simulation. ``scripts/four_state.sh`` passes on commit c1d3429 (control outputs last
  unknown at 1.6 ns, 839 beats released).
* Lint. Verilator with ``-Wall`` reports only the known ``VARHIDDEN`` on ``RAPID_WAKE_BLOCKS`` in
  ``wake_sequencer``.
