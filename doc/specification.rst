==========================
Isonoe-PCS specification
==========================

Isonoe-PCS is the physical coding sublayer of one 800G scale-up Ethernet port on an AI
accelerator with 18 such ports. Eight SerDes lanes at 106.25 Gb/s carry RS(544,514) codewords
that the FEC and MAC neighbor encodes and decodes. The block finds each receive lane's alignment
markers, aligns and deskews the lanes, checks the first codeword after every wake, distributes
transmit data to the lanes, inserts markers, and runs low-power idle (sleep, quiet, refresh and
wake) on both directions. It is built in the ASAP7 PDK at 1.0625 GHz as eight hardened lane
partitions (``pcs_lane``, instances ``u_lane0`` to ``u_lane7``) under the top ``isonoe_pcs``, which
holds 16 two-port SRAMs and a planned, gated core-clock trunk. Because the port is idle most of
the time, its quiet state sets its share of the chip's idle power.

The ports, protocols and registers are specified in the interface specification.

Design
======

Receive data flows north in eight columns, one per lane, and transmit data flows south in the
same columns. Only control (lock flags, release, gate enables and the register bus) crosses from
one column to another.

.. list-table:: Lane partition ``pcs_lane`` (about 24,000 cells)
   :header-rows: 1
   :widths: 20 10 70

   * - unit
     - clock
     - function
   * - ``lane_rx_front``
     - rx
     - input register and a two-word window
   * - ``lane_marker_hunt``
     - rx
     - compares the marker pattern at ``HUNT_OFFSETS`` bit offsets a cycle, steps through the
       offset groups, picks the offset and declares lock
   * - ``lane_aligner``
     - rx
     - shifts the window by the picked offset, tests the expected marker positions, counts misses
   * - ``async_fifo`` (receive)
     - rx to core
     - eight entries, Gray pointers
   * - ``lane_rx_core``
     - core
     - reads the FIFO and presents words, markers and the lock flag to the top
   * - ``lane_tx_sequencer``
     - core
     - block counter, marker insertion, sleep, refresh, quiet and wake on block boundaries,
       the transmit ready
   * - ``async_fifo`` (transmit)
     - core to tx
     - depth derived under `Transmit FIFO`_
   * - ``lane_tx_back``
     - tx
     - output register, ``tx_quiet``
   * - ``lane_regs``
     - core
     - lane registers on the configuration bus
   * - ``lane_clocking``
     - rx, tx
     - root gates of the rx and tx clocks with their enable synchronizers, reset synchronizers

.. list-table:: Top ``isonoe_pcs`` (about 18,000 cells and 16 SRAMs)
   :header-rows: 1
   :widths: 20 16 64

   * - unit
     - clock region
     - function
   * - ``core_trunk``
     - trunk
     - eleven regional gates, each with its enable flop beside it
   * - ``wake_sequencer``
     - always-on
     - detect synchronizers, receive and transmit low-power idle states, every gate enable
   * - ``deskew_lane`` (x8)
     - deskew gate
     - SRAM writes, marker history, read pointer
   * - ``deskew_control``
     - deskew gate
     - collects the lock flags, pairs markers, decides release
   * - ``sram_2p_128x64`` (x16)
     - deskew gate
     - 128 words of 64 bits, two side by side for each lane
   * - ``codeword_check``
     - check gate
     - one syndrome column for each lane and the combination at the middle
   * - ``north_rx``
     - check gate
     - output registers of ``fec_rx_*``
   * - ``tx_distribution``
     - transmit gate
     - ``fec_tx_*`` input registers, ready from the lanes, fan-out to the lanes
   * - ``reg_port``
     - mgmt, always-on
     - request/acknowledge port and its crossing into core
   * - ``reg_bus``
     - always-on
     - top registers, configuration bus to the lanes
   * - ``lane_stage`` (x8)
     - always-on
     - one register stage beside each lane on the broadcasts from the middle and on the lane's
       configuration answer

The number of offsets that a lane compares at once, the package constant ``HUNT_OFFSETS``, sets
most of the lane's size and the hunt time. It is 16. The requirements accept 8 to 32, and
`Wake budget`_ shows why 8 is ruled out.

Broadcasts to the lanes
-----------------------

The register bus and the wake sequencer sit at the middle of the die, while the lanes span its
whole width. Every signal that the top sends to all lanes from there, and the lane's answer on the
configuration bus, passes one register stage beside the lane that it serves (``lane_stage``,
instances ``u_lane_stage0`` to ``u_lane_stage7``). A stage is clocked by the always-on tree, so it
follows its inputs while the lane's gate is closed, and is reset by that lane's copy of the core
reset. Its control flops reset to the values of their sources.

.. list-table::
   :header-rows: 1
   :widths: 40 24 16 20

   * - signal
     - toward
     - stage reset
     - cycles added
   * - ``cfg_req``
     - lane
     - 0
     - 1
   * - ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - lane
     - none
     - 1
   * - ``lane_rehunt``
     - lane
     - 1
     - 1
   * - ``lane_fast_hunt``
     - lane
     - 0
     - 1
   * - ``lane_tx_lpi``
     - lane
     - 1
     - 1
   * - ``lane_tx_refresh``
     - lane
     - 0
     - 1
   * - ``cfg_ack``
     - register bus
     - 0
     - 1
   * - ``cfg_rdata``
     - register bus
     - none
     - 1

Every lane gets the same stage, so the eight lanes still see each broadcast in the same cycle. Cycle
counts that this specification gives for these signals are at the lane's pins, unless they name the
wake sequencer or the register bus.

The gate enables ``gate_rx_enable`` and ``gate_tx_enable`` pass no stage. Each is a crossing into
the lane's rx or tx root, bounded at one lane period without clock latency from its always-on flop
in the wake sequencer, so it has no core-period path to shorten, and a stage would delay every gate
opening by a core cycle. The lock flags, receive words and transmit slots pass no stage either,
because the lock-flag path and the slot latency are fixed by the deskew and the transmit ready.

Clocks and rates
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 14 18 50

   * - clock
     - frequency
     - period
     - source
   * - ``core``
     - 1.0625 GHz
     - 941.176 ps
     - chip PLL at the north edge, feeds the gated trunk
   * - ``rx0`` to ``rx7``
     - 830.08 MHz
     - 1204.706 ps
     - recovered by each lane's CDR, asynchronous to every other clock
   * - ``tx0`` to ``tx7``
     - 830.08 MHz
     - 1204.706 ps
     - one SerDes transmit PLL for all lanes, asynchronous to core
   * - ``mgmt``
     - 100 MHz
     - 10 ns
     - system clock of the register port, asynchronous

A lane of 128-bit words carries 128 x 830.08 MHz = 106.25 Gb/s and the port 850 Gb/s.
The north edge moves 1,024 bits a core cycle (1,088 Gb/s). At line rate a beat is therefore valid on
850/1,088 = 100 of every 128 core cycles. In data mode one marker word in 21,761 is not payload,
and the payload at each north edge is 850 x 21,760 / 21,761 = 849.96 Gb/s.

Setup uncertainty is 3% of each period and hold uncertainty 8 ps. The design has two modes:
``func``, and ``scan_shift``, in which every clock runs at 100 MHz from the tester, ``test_mode``
and ``scan_en`` are 1, and every gate is open.

Framing
=======

Lane words
----------

Bit 0 of a lane word is first on the line, and the lane bit stream is word t bits 0 to 127, then
word t+1 bits 0 to 127. The eight lanes of a direction always carry the same framing in
lockstep, because the transmitter gives every lane identical slots.

Marker word
-----------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - bits
     - content
   * - [127:32]
     - ``MARKER_PATTERN`` = 96'h6e7b317e2a9191b6187c7aaf, word bit 32+i = pattern bit i
   * - [31:28]
     - four copies of type bit 1
   * - [27:24]
     - four copies of type bit 0
   * - [23:16]
     - block count
   * - [15:8]
     - inverted block count
   * - [7:0]
     - zero

.. list-table:: Marker types
   :header-rows: 1
   :widths: 14 10 76

   * - type
     - code
     - use
   * - NORMAL
     - 0
     - leads 256 blocks in data mode
   * - WAKE
     - 1
     - rapid marker, leads every block of a wake
   * - REFRESH
     - 2
     - rapid marker, leads every block of a refresh
   * - SLEEP
     - 3
     - ends data at a block boundary before quiet

A type nibble with three or four ones decodes as 1 and one with at most one decodes as 0. A nibble
with exactly two ones makes the type invalid. A marker's count is good (``count_ok``) when its type
is valid and bits [23:16] equal the inverse of bits [15:8]. A marker whose count is not good still
marks its position and keeps the framing, but it is never used for pairing. The count increments
by one at every marker of any type, modulo 256, and is the same on all lanes.

Data mode and rapid mode
------------------------

In data mode a lane carries one NORMAL marker followed by 256 blocks of 85 data words, a period of
21,761 words (26.2 us). In rapid mode, used for wake and refresh, a WAKE or REFRESH marker leads
every block, a period of 86 words (103.6 ns).

85 words on eight lanes hold exactly 16 RS(544,514) codewords of 5,440 bits, which makes every block
boundary a codeword boundary. The neighbor deals the 10-bit symbols of a codeword over the lanes,
symbol j to lane j mod 8, and the PCS only moves lane words. Lane N's word is bits 128N+127 to 128N
of the north buses in both directions.

Line sequences of low-power idle
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - sequence
     - words on every lane
   * - sleep
     - at a block boundary a SLEEP marker, then ``SLEEP_FILL_WORDS`` = 16 zero words, then quiet
       (``tx_quiet`` = 1, ``tx_data`` = 0)
   * - refresh
     - from quiet, REFRESH blocks (a REFRESH marker and 85 zero words) while the top requests
       refresh, then the current block is finished and a sleep follows
   * - wake
     - from quiet or refresh, ``RAPID_WAKE_BLOCKS`` = 24 blocks led by WAKE markers and carrying the
       neighbor's words, then a NORMAL marker and data mode

The rapid wake phase lasts 24 x 86 words = 2,486.5 ns, which is longer than the 2 us wake limit,
so a far receiver that wakes within the limit completes its wake on rapid markers. During the
rapid phase the transmit ready works normally and the neighbor sends encoded idle codewords, so
every codeword that the far receiver checks is a valid codeword. Frames may start in the first
data-mode block, which is the block of the 25th ``fec_tx_start`` after ``fec_tx_lpi`` falls.

The SLEEP marker tells the receiver where the last codeword before quiet ends, and the receive
output stops exactly at it. The 16 fill words cover the delay between the last word and the
transmitter's quiet output, so the far receiver reads the SLEEP marker before the line goes quiet.

Receive path
============

Window and hunt
---------------

``lane_rx_front`` registers each word and forms the 256-bit window W(t) = {word t, word t-1},
with the older word in the low half. A marker that starts at stream offset o of word t-1 is
W(t)[o +: 128].

``lane_marker_hunt`` compares the pattern at ``HUNT_OFFSETS`` offsets of W(t) each rx cycle. The
offsets form ``HUNT_GROUPS`` = 128 / ``HUNT_OFFSETS`` groups, and offset i of group g is o = g x
``HUNT_OFFSETS`` + i. The hunt dwells on each group for a whole marker period, during which a marker
at one of the group's offsets is seen exactly once. Among simultaneous matches the lowest i wins.
Compare, pick and the update of the aligner's offset register take one rx cycle, as the wake budget
requires.

.. list-table:: Hunt passes at 16 offsets (8 groups)
   :header-rows: 1
   :widths: 16 24 24 36

   * - pass
     - dwell per group
     - full pass
     - finds
   * - fast
     - 86 words
     - 688 words, 828.8 ns
     - any rapid marker
   * - slow
     - 21,761 words
     - 174,088 words, 209.7 us
     - any marker, including NORMAL markers in data mode

A hunt starts with a fast pass. When a full fast pass ends without a match, the hunt repeats slow
passes until it matches. On a far end in data mode, where markers come only every 21,761 words,
such a hunt locks within one fast pass and eight normal-marker periods, at most 210.6 us from its
start. ``LANE_STATUS`` shows the pass of the compare that found the lock, so a match on the last
windows of a fast pass reads as a fast-pass lock.

While ``lane_fast_hunt`` is high, every pass is fast. The wake sequencer raises it on every lane at
the first SLEEP marker that any lane delivers, and when a wake opens on a detect that was low or as
the first wake after a core reset enters waking, and drops it at the release, at the close, or one rapid period after the far end's rapid phase
(`Receive states`_). A core reset counts as a low detect, because up to the first marker that a
lane finds, a line that stayed high through the reset is the same whether the far end is in data
mode or slept before any lane locked. After a SLEEP marker, and out of a quiet line, the far end
leaves quiet only with WAKE or REFRESH blocks, which carry rapid markers, so a slow pass could only miss the rapid
phase of the wake. Whatever the quiet line carries, each lane then finds the wake within a full
fast pass of its first rapid marker or of the rise of the level at its hunt, whichever comes later.
This includes a lane that had not locked when the SLEEP markers passed, a far end that sent its
SLEEP marker after a single REFRESH or WAKE block or soon after a core reset, before any lane could
lock, and a lane whose rx reset or stopped rx clock started a new hunt in the quiet.

The level restarts only a slow pass. A hunt that it finds in a slow pass starts again at group 0
with a fast pass, and a hunt in a fast pass keeps its place, so a rise that comes after the first
WAKE marker costs that lane nothing. A lane's own SLEEP marker restarts its hunt at group 0 with a
fast pass, which the level then keeps fast. The rise reaches the hunt 5 core cycles and 2 to 3 rx
cycles after the SLEEP marker's beat leaves the lane that delivered it. The path passes the deskew
lane's marker register, two registers in the wake sequencer, the lane stage, the lane's port
register and a two-flop synchronizer into the rx domain, and a slow pass restarts on the rx edge
after the synchronizer. That is 7.1 to 8.3 ns, or 22.3 to 24.5 ns (about 20 words) after the marker
reached that lane's ``rx_data`` pin. A lane in a slow pass can therefore start its fast passes after
the first WAKE marker has gone by, when the far end wakes straight out of the sleep that ends a
refresh (the sleep fill lasts only 16 words) or when the lane leads the first lane to deliver its
SLEEP marker.

When the level falls, the hunt finishes the pass in progress and goes on in slow passes, as in data
mode. After a wake from quiet the far end is then in data mode, and a lane that is still hunting
locks on a NORMAL marker as a slow-pass hunt does, counted from the fall. The level stays high
through data mode only if no lane delivered a WAKE or REFRESH marker with a good count during the
rapid phase, as for a far end already in data mode when detect rises from low or when the port
leaves a core reset with detect high. The fast passes then still find a NORMAL marker, because each one falls 433 words
later in the 688-word pass than the one before, five groups and 3 words on. A lane that hunts
through them locks on the eleventh NORMAL marker at the latest, and one that starts its hunt in data
mode within 239,361 words (288.4 us).

A quiet line is 86 consecutive zero words, one more than the longest zero run between two REFRESH
markers. On every word of it the hunt restarts at group 0 with a fast pass, so a quiet gap never
uses up the fast pass, and markers that follow a quiet of any length are found by a full fast pass
from the first of them. Note that 86 zero words of payload in data mode restart the pass in the
same way, which a scrambled payload never produces.

Compare tolerance and false matches
-----------------------------------

A window position matches when the 96 pattern bits of the candidate word differ from
``MARKER_PATTERN`` in at most the lane's marker tolerance (``LANE_CONTROL``, reset 3, range 0 to 7)
bits. The type and count fields are masked. On random data the false-match probability of one
compare at tolerance t is the sum over i from 0 to t of C(96, i), divided by 2^96.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - tolerance
     - false matches per compare
     - per lane hunting at 16 compares a cycle
   * - 3 (reset)
     - 1.86e-24
     - one in 4.0e13 s, about 1.3 million years
   * - 7 (largest)
     - 1.63e-19
     - one in 4.6e8 s, about 15 years

At a raw bit error rate of 1e-4 a marker holds more than three errors with probability 3.3e-10,
while an exact compare would miss a marker on one of the eight lanes in 7.4% of attempts. Against a
marker surrounded by zero words (refresh blocks and sleep fill), the pattern shifted by 1 to 127
bits differs from itself in at least 44 bits, and in at least 27 bits whatever the type and count
bits hold. A misaligned compare over a marker therefore never matches. A false lock that does occur
is caught by the codeword check.

Alignment, lock verification and loss
-------------------------------------

``lane_aligner`` shifts the window, delayed by one cycle, by the offset register. The marker
that produced the lock leaves the aligner as a marker word and is the first marker that the lane
delivers. After lock the aligner knows where the next marker must be and tests those words with the
same tolerant compare:

* 86 words after a WAKE or REFRESH marker, where a marker is required,
* 21,761 words after a NORMAL marker, where a marker is required,
* every other block boundary in data mode (every 85 data words), where a SLEEP marker may come.

A word at a block boundary that matches is taken as a marker, and its type sets what follows. An
invalid type on the lock marker is taken as rapid, and a required marker that fails or has an
invalid type keeps the current mode. Every other word is data, even if it matches the pattern. A
required marker that fails the compare is still delivered as a marker, with ``count_ok`` = 0, and
counts a miss. A boundary word in data mode that fails the compare is data.

``LOCK_MISS_LIMIT`` consecutive misses (``LANE_CONTROL``, reset 3, where 0 acts as 1) drop the lock
and restart the hunt with a fast pass, and the failing word is not delivered. A lock is therefore
lost three rapid periods (310.8 ns) or three normal periods (78.6 us) after the markers stop, and a
single marker with bit errors beyond the tolerance costs nothing but that marker's count.

A SLEEP marker is delivered, and then nothing more. The hunt restarts in the background with a fast
pass, which ``lane_fast_hunt`` keeps fast (`Window and hunt`_), while ``lane_rx_locked`` stays 1,
and a new match delivers its marker as the lane's next marker beat. Keeping the lock flag avoids a
false loss of lock at the top before the output has reached the SLEEP marker's row, and lets a wake
straight after a sleep be found.

The rx registers keep their state while the recovered clock is absent, so the core side watches a
flop that toggles on every edge of the ungated rx root, through a two-flop synchronizer. After 8
core cycles without a toggle it drops ``lane_rx_locked`` and holds the rx side in re-hunt until it
has seen 16 toggles again. A lane whose clock stops therefore loses its lock within about 12 core
cycles, whatever its detect shows, and hunts again from a fast pass once its clock is back. A lane
whose last delivered beat is its SLEEP marker keeps its flag while its clock is absent, for the
reason given above.

Receive FIFO
------------

The rx to core crossing is an asynchronous FIFO of ``RX_FIFO_DEPTH`` = 8 entries of 129 bits, the
marker flag and the word. A marker entry carries its lock offset in bits 17 to 11 of the word and
``count_ok``, type and count in bits 10 to 0. Pointers cross in Gray code through two-flop synchronizers, and the core side reads whenever
the FIFO is not empty. The write pointer has one more register stage on the core side, so that the
pointer jump of an rx reset is never seen before the rx hold flag. Because the reader (1.0625 GHz)
is faster than the writer (830.08 MHz), the FIFO stays nearly empty. The writer's worst view of the
fill level is the words written during one pointer round trip:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - step
     - time
   * - write pointer register, crossing bound, two core synchronizer flops, settle register, read
     - 5 core cycles, 4.7 ns
   * - read pointer register, crossing bound, two rx synchronizer flops
     - 3 rx cycles, 3.6 ns
   * - words written in the round trip
     - 6.9

Eight entries leave 1.1 entries of margin over the round trip. On wake a lane's core gate opens
before its rx root gate to avoid filling the FIFO against a stopped reader.

While ``lane_rehunt`` is 1, and for 15 core cycles after, the core side reads the receive FIFO and
drops the words, which covers words written before the rx side saw the re-hunt. A word takes 9 rx
edges (input, three window registers, two shift steps, pattern distances, classification and the
FIFO write) and 4 core edges, 15.2 to 16.2 ns, from the ``rx_data`` pin to ``lane_rx_data``.

Deskew and release
==================

Buffer and marker history
-------------------------

Each lane's deskew buffer is two ``sram_2p_128x64`` side by side, 128 words of 128 bits, which is
154.2 ns of line. Every locked lane writes its data words at its own write pointer, bits 63 to 0
in one SRAM and 127 to 64 in the other. Markers are not written. For each marker with a good
count, ``deskew_lane`` records the count, the type and the write address of the next data word as
the newer of two history entries. Markers whose count is not good are not recorded. An entry is
no longer usable once 128 words have been written after it. The history is cleared while the
receive side is not running (quiet, closing, and the 16 cycles after a SLEEP marker) and when the
lane's lock flag falls, so a marker that arrives a few cycles
ahead of its lock flag is kept.

Pairing
-------

The candidates are the two counts in lane 0's history, the newer first. A candidate pairs when
every lane holds a usable entry of that count, all eight lock flags are set, and the count is
newer, modulo 256, than the last count paired or rejected. Only WAKE and NORMAL markers pair.
A REFRESH or SLEEP candidate is rejected without an event, which keeps refresh blocks from ever
being released.

The skew is the spread across the lanes of the data words written since the paired marker's
entry, all taken on the same core cycle. Because markers are not written, a lane lagging by d line
words in rapid mode shows a skew of d when d is below 86 and d - 1 from 86 to about 127. The measure
reads every lane's write count on one core cycle while the words arrive on unrelated clocks, so it is
within one word of that formula. A lag of up to 96 line words always pairs, one of 99 or more always
sets ``EVENTS.skew_error``, and one of 97 or 98 may do either. A lane's marker and lock flag reach the pairing decision in
at most 5 core cycles, within the 6 that the skew measure allows. Neither passes a lane stage.
Lane 0's two counts are registered once at the middle before every lane compares against them,
because the direct path across the strip missed the core period.

Pairing by count is unambiguous at any skew that the buffer can hold. Two markers with the same
count are 256 marker periods apart, at least 256 x 86 = 22,016 words in rapid mode, while a lane's
buffer and history span less than 128 words. At most one marker of a given count is therefore in
any lane's history at a time. Without the count, markers every 86 words could not be told apart
once the skew nears half the period, and a lag of 73.6 ns would look exactly like a lead of 30 ns.

Accepted skew
-------------

While the check runs, the leading lane keeps writing, and it must not overwrite any word of the
paired block that the check or the release still needs. The accepted skew ``SKEW_LIMIT_WORDS`` is
the buffer less what the check holds:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - item
     - words
   * - deskew buffer
     - 128
   * - a lane's share of one codeword (680 bits)
     - less 6
   * - check time
     - less 16
   * - pipeline margin (write to read, lock flag path, pointer compare)
     - less 10
   * - ``SKEW_LIMIT_WORDS``
     - 96 (115.7 ns)

A try takes 22 core cycles, 17.2 words at line rate, so it uses 1.2 words of the margin. A skew of
97 words or more sets ``EVENTS.skew_error`` and rejects the count. Nothing is released, and pairing
is retried on the next marker, so a lasting skew reports once a marker. ``SKEW`` holds the skew of
the last pairing evaluated.

Above about 127 words of skew nothing pairs and no ``skew_error`` is raised, because the leading
lane's entry of the count is no longer usable when the lagging lane records its marker. Only
``EVENTS.wake_late`` reports the wake.

Codeword check
--------------

The check runs over GF(2^10) with the primitive polynomial x^10 + x^3 + 1 and alpha = x. Symbol
bit b is the coefficient of alpha^b. A codeword c_0 to c_543 is c(x), the sum of c_j x^(543-j),
with c_0 first and highest. The generator is the product of (x - alpha^i) for i from 0 to 29, and
S_i = c(alpha^i). The check passes when S0 = 0 and S1 = 0.

Symbol j of a codeword is symbol j div 8 of lane j mod 8's share. Codeword k (0 to 15) of a block
is lane symbols 68k to 68k+67 of each lane's block stream, the 85 data words after the marker.
Lane symbol s is block-stream bits 10s to 10s+9, with bit 10s+b equal to symbol bit b, and
block-stream bit t is bit t mod 128 of word t div 128. A lane's share of codeword k is therefore
the 85 bytes from byte 85k of its block.

Each lane's column computes its partial syndromes from its own SRAM reads: S0_L, the XOR of its 68
symbols, and S1_L, the sum over i of c_(8i+L) alpha^(543-8i-L). Only these 20 bits a lane go to
the middle, where S0 and S1 are the XOR of the eight partials. A column reads five bytes (four
symbols) a cycle. The two SRAMs of a lane are read at different words in the same cycle, and a
byte rotation picks the five bytes. It accumulates S1_L by Horner's rule over alpha^32 and weights
the result by alpha^(7-L) at the end. A try is 17 reads, and its result comes 4 cycles after the
last read, 22 core cycles from one decision to the next.

Codeword k is tried once every lane has written its last word (word ceil(85(k+1)/16) - 1 of the
block). The first try is codeword 0 of the paired block, which starts when the lagging lane has
written 6 words. A failed try sets ``EVENTS.check_failed``, keeps the locks and the pairing, and the
next try is the following codeword, across block ends. Because a try takes longer than a codeword
takes to arrive, the tries fall behind. A codeword whose first word is more than 110 words old in
the leading lane would be overwritten during its try and is skipped, which is not a failure. At a
skew of 60 words the tries are consecutive, and at 96 a failure of codeword 0 is followed by
codeword 2. Sixteen consecutive failed tries, which may span blocks, set ``EVENTS.rehunt`` and every
lane re-hunts.

A codeword holds a bit error with probability 1 - (1 - 1e-4)^5440 = 0.42 at a raw bit error rate
of 1e-4, so a wake takes 1.72 tries on average, needs a fifth try with probability 0.031, and
re-hunts with probability 9.4e-7. A pass increments the low half of ``CHECKS`` and a fail the high
half.

Release and output
------------------

When a try of a codeword of block b passes, every read pointer is set on the same cycle to the
base of block b plus 85 words, the first data word after the next marker in rapid mode or the next
block boundary in data mode. ``north_rx`` releases from there. A row is read when every lane has an
unread word, at most one a cycle, so rows come at line rate, on 100 of 128 core cycles, with no beat
for the markers. A row read in cycle t is on ``fec_rx_data`` in cycle t+2. ``fec_rx_start`` marks
the first released row and every 85th row after it. Released data may begin in the rapid wake
phase, where it carries the far neighbor's idle codewords.

A SLEEP marker with a good count in any lane ends the output. Its row is not released, and
``fec_rx_lpi`` rises 1 to 3 cycles after the last data beat before it. A SLEEP marker at the start
of the next block during the check ends the check in the same way. After a stop the datapath pairs
again on newer WAKE or NORMAL markers.

A lane that loses lock while data is released stops the output in the next cycle, and rows in
flight are dropped. ``EVENTS.lock_lost`` is set and the receiver returns to waking while detect is
high. A lock lost during the check returns to pairing without an event.

A lane that holds 127 unread words during a release ends it in the same way, with
``EVENTS.lock_lost``, before any unread word is written over. This happens when a lane stops
delivering words while the others go on, and the accepted skew keeps it out of every other case.

Transmit path
=============

Slots and distribution
----------------------

Transmit data moves in slots with a fixed latency. A lane's registered ``lane_tx_ready`` in core
cycle n means that it accepts a slot three cycles later. ``tx_distribution`` registers the AND of
the eight readies as ``fec_tx_ready``, samples the north inputs, and drives ``lane_tx_valid`` and
``lane_tx_data`` from its fan-out registers so that ``lane_tx_valid`` in cycle n+3 answers
``lane_tx_ready`` in cycle n. A slot carries the neighbor's word, or a zero word when the neighbor
left ``fec_tx_valid`` low at a ready edge, which sets ``EVENTS.tx_gap`` at the top. The lanes' own
words are granted in the same way, with ``lane_tx_own`` = 1 beside the ready, and such a grant is not
offered to the neighbor. Every lane receives identical grants, so the eight sequencers stay in
lockstep. ``lane_tx_start`` in cycle n says that a slot granted from cycle n will be the first word
of a block, and the top registers lane 0's start and own flags together with ``fec_tx_ready``.

Sequencer and ready
-------------------

``lane_tx_sequencer`` counts slots within the block and blocks within the marker period, and
writes every word into the transmit FIFO on a grant. The marker that follows a block of slots or a
refresh block is the exception and is written in the cycle after the block's 85th word. The lane's
other words, which are the marker out of quiet, the 85 zero words of a refresh block, the sleep fill
and the quiet entry, are granted like slots with ``lane_tx_own`` = 1. Every sequencer therefore
changes state in the same core cycles, and the choice at the end of a refresh block (another REFRESH
block, SLEEP, or WAKE when ``lane_tx_lpi`` is 0) is taken on the grant of its 85th zero word with the
same inputs on all lanes. ``lane_tx_ready`` is the AND of the room
term and one of two others.

* The block term depends only on the slots received, which every lane sees alike, so it is the same
  on all eight lanes. Within a block it is 1 while the slots received plus the cycles among the last
  four in which the term was 1 stay below 85. A ready that was not granted counts as open until its
  slot time has passed, so no block is ever overfilled and no two lanes can alternate.
* The own term counts its open cycles in the same way against the own words that are certain, which
  are the rest of the sequence in progress. It never asks for a grant beyond them.
* The room term admits a ready only if the FIFO's used entries, the word being written, the four
  open readies, an open marker and the new word fit in ``TX_FIFO_DEPTH``. The ready that may take a
  block's last slot, or the last word of an own sequence (a refresh block's last zero word among
  them), also reserves the next block's first word and its marker.

When the 85th word of a block has been answered, or the WAKE marker out of quiet has been granted,
nothing is open on any lane. Every lane then raises the next block's first ready without a room
check, so that word is granted for certain. This ready carries ``lane_tx_start`` = 1 before a block
of slots and ``lane_tx_own`` = 1 before a refresh block. ``fec_tx_ready`` is therefore 0 for the
marker beat of each block. Refresh blocks thus leave the same gap at their end as blocks of slots.

``lane_tx_quiet`` is 1 when the sequencer is in quiet and the FIFO is empty. It falls 2 cycles
after ``lane_tx_lpi`` falls or ``lane_tx_refresh`` rises. At the end of a refresh block a low
``lane_tx_lpi`` wins over the end of the refresh.

Transmit FIFO
-------------

The core to tx crossing is an asynchronous FIFO with Gray pointers, offset so that any depth can be
used. The core side writes at most one entry a core cycle (T_c = 941.2 ps) and the tx side reads
one entry every tx cycle (T_t = 1,204.7 ps). The room term never lets the FIFO overflow, because
every ready that may still bring a slot is counted. The depth must instead keep the reader from
running dry: after a read, the entry that replaces it arrives only after a full loop through the
ready logic.

.. list-table::
   :header-rows: 1
   :widths: 62 22 16

   * - term
     - time
     - tx reads
   * - read seen by the writer (Gray pointer flop, two synchronizer flops, late resolution of the
       first, ready register)
     - 4 T_c
     -
   * - ready to slot at the lane's pin
     - 3 T_c
     -
   * - port register and FIFO write
     - 2 T_c
     -
   * - write seen by the reader (phase, late resolution, two synchronizer flops, read edge)
     - 4 T_t
     -
   * - restart drain, the loop from a read to its readable replacement
     - 13.3 ns
     - 12
   * - block end reserve (next block's first slot and its marker)
     -
     - 2
   * - the word being read
     -
     - 1
   * - least depth
     -
     - 15
   * - late resolution of both synchronizers, one read on each side
     -
     - 2
   * - margin
     -
     - 3
   * - ``TX_FIFO_DEPTH``
     -
     - 20

The stop overshoot (the ready register, three cycles to the slot and the lane's port register,
4 T_c and the slot being written, 5 entries) is counted in the room term, so it costs no depth.
Eight lanes simulated at random tx phases with ideal synchronizers keep at least depth - 15 entries
at every read: 1 at 16, 5 at 20 and 9 at 24. Because the synchronizers can remove up to 2 more, 16
can run dry, and 20 keeps at least 3 entries.

After quiet, ``lane_tx_back`` starts reading once the FIFO holds ``TX_START_LEVEL`` = 8 entries,
or once the newest readable entry is the quiet entry. Every lane starts on the same WAKE marker, and
the writer fills at up to 1.28 words a read, so the level only rises from there until the room term
holds it. An empty FIFO outside quiet sends a zero word and counts an underflow in
``LANE_TX_COUNTS``. Because own words are granted at the pace of the fullest lane, a lane read faster
than the others runs dry in own words as in slots.

These levels hold only with every tx clock at one frequency. The lanes share one SerDes transmit
PLL, and their clocks may differ in phase only. With tx clocks 0.3% apart the faster lanes would
underflow about once in 330 words at any depth, because every lane receives the same slots.

Rejoin after a tx reset
-----------------------

A tx reset outside quiet empties one lane's FIFO while the other seven keep their level. Slots then
arrive only as fast as the fullest lane frees room, so a restarted lane keeps for good whatever
level it had when it started reading. In data mode the level at a read depends on the word's place
in the block, because the slots of a block come faster than the reads and the next block's first
slot is granted only after the 85th has been answered. The table gives the level that the reader
sees when it reads slot p of a block (slots 0 to 84), over every lane of the bench run
``workload`` in data mode.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - slot p
     - level at its read
   * - 0
     - 5 to 10
   * - 40
     - 9 to 13
   * - 76
     - 8 or 9, about equally often
   * - 77
     - 8 in 85% of reads, otherwise 7
   * - 78
     - 7 in 87% of reads, otherwise 8
   * - 83
     - 4 to 9

At slot 77 the block's last slot is readable and nothing of the next block is yet, which the block
end reserve and the ready loop of the table above ensure. A restarted lane therefore rejoins there.
Its sequencer, which keeps its block phase through the reset, drops every word up to word
``BLOCK_WORDS`` - ``TX_START_LEVEL`` = 77 of a block of slots or of a refresh block and writes from
that word on, and its reader starts at 8 entries as after quiet. It reads word 77 once word 84 is
readable, with the level that most other lanes have there. A refresh needs the same rule, because
its words are granted at the pace of the fullest lane like slots, and a lane that started at 8
entries anywhere else would keep the offset until the next quiet. Sleep words are taken at once,
because no block end follows them before quiet, so the lane can fall behind the others there but
cannot run dry. A lane that rejoins with fewer than 8 words left before its quiet entry starts
reading on that entry, sends the words and goes quiet. A reset that ends in quiet needs no rejoin,
because the next wake starts every lane alike.

The rejoin cannot stall the slots. While the lane drops words its FIFO is empty, so its room term
never withholds a slot, and the block and own terms give every block its 85 words, so word 84 always
arrives. The lane resumes within two block periods (207 ns) after its handshake ends.

The rule places the restarted lane close to the others' level but not exactly on it. The other lanes
read word 77 at any point of the gap before the next block's first word becomes readable, which
lasts about four reads, and a restarted lane reads it at the start of that gap. The table gives what
``tests/tx_levels/run.sh`` measured on commit 6288c0a, and again with the same figures on commit
5fec511, over the bench runs ``resets`` and ``lowpower`` at the bench's own tx phases and at eight
other sets. A lane's level at each of its reads is taken against the mean level of the other running
lanes at that instant, and averaged from its reader's start to the reset and from its restart to the
reader's next stop. A move is counted for a restart that is followed by at least one block of reads.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - figure
     - measured
   * - tx resets of one lane alone in traffic
     - 378, of which 274 with a move counted
   * - largest move of a lane's mean level against the others
     - 3.33 entries (2.02 to 3.00 at the other phase sets)
   * - least level at a read after a restart
     - 1
   * - least level at a read before any restart
     - 3
   * - underflows, by the level monitor and ``LANE_TX_COUNTS``
     - none

In the bench run ``lowpower`` a 10 ns tx reset of one lane at each of twelve points of a refresh,
each followed at once by a wake, leaves every lane's ``LANE_TX_COUNTS`` at 0. Because the
synchronizers can remove up to 2 more entries, a restarted lane can still run dry in rare phases.

Output
------

``lane_tx_back`` registers one FIFO entry a tx cycle onto ``tx_data``. An entry tagged quiet sets
``tx_quiet`` = 1 and ``tx_data`` = 0 until the next untagged entry.

Low-power idle
==============

Receive states
--------------

``wake_sequencer`` runs the receive side from the synchronized ``rxN_detect`` inputs and the
datapath's levels. The code in brackets is what ``STATUS`` shows.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - state
     - behaviour
   * - quiet (0)
     - rx root gates, deskew and check gates closed, lane gates closed unless the transmit side,
       a register access or a lane reset needs them, ``lane_rehunt`` high. Any lane's detect,
       with ``CONTROL.wake_enable`` = 1, starts a wake.
   * - opening (1)
     - 8 cycles with only the lane core gates opening. Detect low on every lane closes again.
   * - waking (1)
     - rx root gates, deskew and check gates open. ``lane_rehunt`` falls 24 cycles after the rx
       gate enable (25 at the lanes, behind their stages), so the hunt is held in its start state
       for at least 8 cycles with the rx clock running. Lanes hunt and lock, and the datapath
       pairs.
   * - refresh (2)
     - every lane's newest good marker is REFRESH. The lanes stay locked and nothing is paired.
       A WAKE marker (the far end wakes out of refresh) returns to waking.
   * - checking (3)
     - markers paired, codeword tries running
   * - data (4)
     - data released at the north edge
   * - slept (0)
     - the output reached a SLEEP marker while detect is still high. The datapath is cleared for
       16 cycles with the gates open and the lanes hunting again, then the receiver returns to
       waking. A far end may wake at any time after its SLEEP marker while detect stays high.
       Whatever the line carries in the quiet, its wake is released within the wake limit counted
       from its first WAKE marker, because ``lane_fast_hunt`` keeps every lane in fast passes.
   * - closing (0)
     - detect low on every lane. ``lane_rehunt`` rises at once. The rx root gates that were open
       stay open for 16 cycles and close with the deskew and check gates, and the lane gates close
       16 cycles after that unless something else needs them.

``lane_fast_hunt`` rises 3 cycles after a deskew lane takes a SLEEP marker with a good count while
the receive side runs (4 at the lanes, behind their stages). It also rises as the receive state
enters waking from opening, if every detect was low in some cycle since the last such entry or
since the core reset, so a wake out of a quiet line hunts in fast passes from its start. It falls as the receive state enters
data or closing, at the end of the rapid-phase count, and on a core reset, and in between it stays
high through slept, waking, refresh and checking. The count starts 3 cycles after a deskew lane
takes a WAKE or REFRESH marker with a good count while the level is high, and runs for
``RAPID_PHASE_CYCLES`` = 2,752 cycles (2,590.1 ns). That is 25 rapid periods of 110.08 cycles, the
far end's 24 WAKE blocks and one period more, and the level falls 2,755 cycles after the deskew lane
took the marker (2,756 at the lanes). A SLEEP marker taken while the count runs clears it, and the
next rapid marker starts it again. The first rapid marker that a lane delivers can follow the far
end's first by up to a full fast pass, which delays the fall by as much.

REFRESH markers start the count as well. In a wake straight out of a refresh the count therefore
runs from the refresh's first marker, and the level can fall before the wake's rapid phase is over,
or during a refresh of more than 25 blocks. A lane hunting in fast passes has locked on the rapid
markers by then, because they have come without a break for 25 periods, and it keeps its lock while
they go on.

The rx root gates stay open in closing because the hunt takes ``lane_rehunt`` only on rx clock
edges. Every lane therefore restarts its hunt and drops ``lane_rx_locked`` within about 12 core
cycles, before its gates close, and ``STATUS`` shows no lane locked in quiet. A lane whose recovered
clock stops after it has delivered its SLEEP marker keeps its flag set until its clock returns or its
next wake. A lane whose clock stops at any other time drops its flag, and if data is being released
the output stops with ``EVENTS.lock_lost``.

In data, detect low on every lane waits up to 64 core cycles for the output to reach a SLEEP
marker, because the last lane's marker reaches the output only a little before its detect falls.
Without one, the receiver closes and sets ``EVENTS.detect_lost``. A lock lost in data returns to
waking while detect is high, and so does a re-hunt, which holds ``lane_rehunt`` high for 16 cycles.

The wake limit (``WAKE_LIMIT``, reset 2,125 core cycles = 2 us) counts from the start of a wake,
with the 4 cycles of the detect synchronizer counted in. When the count reaches or passes the
limit without a release, ``EVENTS.wake_late`` is set, once a wake, and the wake goes on while
detect stays high, keeping the locks already gained. A wake that opens on a far end already in data
mode, after a core reset with detect high or on a detect that rises from low, therefore still locks
through fast passes (`Window and hunt`_). ``WAKE_TIME``
holds the count in the cycle of the first released beat of the last wake. The count restarts
when a wake starts from quiet, refresh, data or slept, and it stays at 0 in refresh. After a sleep
with detect high the count runs through the far end's quiet, so when the quiet and the wake
together outlast ``WAKE_LIMIT``, ``EVENTS.wake_late`` is set although the wake itself is found
within the budget.

Transmit states
---------------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - state
     - behaviour
   * - quiet (0)
     - the state after core reset. Lanes send quiet, and the transmit gates close once every lane
       has reported quiet for 16 cycles. ``fec_tx_lpi`` = 0 starts a wake. With
       ``CONTROL.refresh_enable`` = 1, a refresh falls due after ``REFRESH_INTERVAL`` x 64 core
       cycles of quiet (reset 64,000 cycles, 60.2 us, and 0 means at once).
   * - opening (0)
     - 24 cycles. The lane core gates open first and the transmit gates 7 cycles later. Then
       ``lane_tx_lpi`` falls for a wake or ``lane_tx_refresh`` rises for a refresh. If
       ``fec_tx_lpi`` rose again and no refresh is due, back to quiet.
   * - refresh (1)
     - ``lane_tx_refresh`` held for ``REFRESH_LENGTH`` core cycles (reset 1,400, 1.32 us, about 13
       blocks, and 0 counts as 1), then the lanes finish the block and sleep. ``fec_tx_lpi``
       falling starts a wake after the block in progress, and so it does during that sleep,
       which the lanes then finish before the wake.
   * - wake (2)
     - 24 rapid blocks with ready working, then data from the 25th granted ``fec_tx_start``
   * - data (3)
     - data mode
   * - sleep (unchanged)
     - ``fec_tx_lpi`` = 1 in wake or data sends the sleep sequence at the next block boundary.
       After at least 16 cycles and once every lane reports ``lane_tx_quiet``, back to quiet.

A low-power request during a wake ends the wake at the next block boundary. The transmit gates
close only when every lane reports ``lane_tx_quiet``, and they open at least 8 core cycles before
the wake sequencer drops ``lane_tx_lpi`` or raises ``lane_tx_refresh`` (9 at the lanes). In wake
and data a rise of ``fec_tx_lpi`` is taken by the lanes' sequencers on the fourth core edge after
it, through the wake sequencer's input register, its ``lane_tx_lpi`` register, the lane stage and
the sequencer's input register.

Wake budget
-----------

The wake time runs from the first ``rxN_detect`` that rises in quiet to the first valid beat at
``fec_rx``. The worst case below takes the hunt's last group on the last lane, the accepted skew
in the direction that delays pairing, and a check that passes within the first rapid period.

.. list-table:: Worst wake at 16 offsets
   :header-rows: 1
   :widths: 64 36

   * - step
     - time
   * - detect synchronized, lane core gates, then rx root, deskew and check gates, then
       ``lane_rehunt`` released and seen by the lanes through their stages
     - 43 core cycles, 40.5 ns
   * - hunt, 8 groups of 86 words
     - 688 words, 828.8 ns
   * - marker and lock flags to the pairing decision
     - 5 core cycles, 4.7 ns
   * - pairing, the lagging lane's copy of the last lock marker
     - 96 words, 115.7 ns
   * - first codeword share and tries, then release at the lagging lane's next block
     - 86 words, 103.6 ns
   * - lane pipeline from the pin to the SRAM, SRAM read and north pipeline
     - 24 core cycles, 22.6 ns
   * - total
     - 1,116 ns

The first try ends about 27 core cycles after the pairing, and about four tries end before the
lagging lane reaches the release row, so a pass on any of them releases at the same row. A later
pass moves the release by one rapid period of 103.6 ns, and so does a marker lost beyond the
tolerance on the last lane to lock. At a bit error rate of 1e-4 a fifth try is needed in 3.1% of
wakes. The worst wake is 1.12 us against the 2 us limit, and 1.0 us with the lanes aligned.

At 8 offsets the hunt takes 16 groups of 86 words, 1,657.7 ns, and the same worst wake is 1,945 ns.
That leaves 55 ns, less than the one rapid period that a late pass or a lost marker adds, so
``HUNT_OFFSETS`` is never set below 16. At 32 offsets the hunt takes 414.4 ns and the worst wake is
701 ns, which would buy about 0.4 us of margin at roughly twice the compare logic.

Sixteen consecutive failed tries re-hunt with a fast pass, and that wake cannot complete within
2 us. It happens in about one wake in a million at a bit error rate of 1e-4 and sets
``EVENTS.wake_late``.

The rapid wake phase of the far transmitter, 2,486.5 ns, leaves 1.37 us beyond the worst wake for
the far SerDes to start and for its signal to be detected.

Clocking
========

Core trunk and regional gates
-----------------------------

The ``core_clk`` pin is at the middle of the north edge. A trunk of placed buffers reaches eleven
regional gates. Its wires on M6 and M7 have three times the minimum width and twice the spacing. The
plan's double width is not used, because the rule deck forbids a wire whose width is an even
multiple of the minimum (M6.W.3 and M7.W.3, 20 markers in r39). The LEF's spacing table holds any
wire wider than the minimum 0.072 um from its neighbours, and the router kept other nets only at the
rule's 0.064 um (385 to 413 spacing markers at sign-off, r52 to r58). Triple spacing at triple width
stopped the global router (GRT-0229, its edge usage wrapping below zero), and the minimum width at
triple spacing (r57) made the extracted trunk 55.7 ps uneven at the gates (176.2 to 231.9 ps at SS,
against 172.9 to 181.3 ps on r52), more than the ECO's tree matching takes up.

The clock stage and the route stage route the trunk's nets globally before any other net, and then
route the others around them, so the trunk's global routes depend only on its own cells, the power
grid and the macros. Routed among the other nets, a branch can be taken round the crowded west half
of the gate row, and which branch differs from build to build: in r68 two branches took detours of
152 um and 93 um, and the balanced trunk reached its gates at 203.7 to 242.2 ps. Routed first, the
trunk of r70 was balanced with five delay buffers and reached its gates at 156.7 to 163.7 ps, at
the clock stage and again at the route stage, and that of r80 at 159.2 to 166.1 ps. Extracted, the
root net reaches one half of the row sooner than the other (r75: the gates of lanes 4 to 7 about 15
ps early, 24.5 ps apart on the finish stage's parasitics), so the trim evens out the branches on the
extracted routes before its other passes: a branch more than 4 ps short of the latest has its own
trunk buffers take the RVT flavor, the last one first, while that leaves it no later than the
latest. On r80 it took one such swap, and the finish stage's parasitics put the gates at 187.4 to
194.8 ps at SS, 7.4 ps apart.

The detailed route therefore keeps the track beside each of the trunk's wide wires clear itself:
while the router works, an obstruction 0.024 um deep lies at the table's spacing from each wide
wire's edge along its length, so a wire on the next track breaks it and is routed again, and the
obstructions are removed before the database is written. A band is left out where it would come
within the table's spacing of another trunk shape, so none lies against the trunk itself. This took
the markers from 428 (r63) to 62 (r64, r65), 54 (r75) and 25 (r77), 56 after r80's fix route, which routed every signal net again, and 36 on r82; those left lie where bands were cut, between two spines
routed two tracks apart and beside the trunk's vias. Bands that were also kept there and laid beyond
the wires' ends stalled the route at 83 violations (r66), and bands cut only within the layer's
own spacing of another trunk shape at 58 (r67). Both keep bands within the table's spacing of
another trunk shape, which the router likely cannot clear without moving the trunk; no run has
tested this.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - gate
     - place
     - clocks
   * - 0 to 7
     - entry of lane N, just north of its ``core_clk`` pin
     - the core logic of ``u_laneN``
   * - 8, ``GATE_DESKEW``
     - middle of the north strip
     - ``deskew_lane`` x8, ``deskew_control``, the 16 SRAMs
   * - 9, ``GATE_CHECK``
     - middle of the north strip
     - ``codeword_check``, ``north_rx``
   * - 10, ``GATE_TX``
     - middle of the north strip
     - ``tx_distribution``

The deskew, check and transmit gates stand in the channel between lanes 3 and 4, and each clocks
registers along the whole strip. Each drives a spine built like the trunk: a buffer beside the
gate, one branch buffer each side, and a tap over each lane pair that has loads of that gate. CTS
builds the trees below the taps only, and each tap's tree is levelled and matched on its own.
The tree builder places each leaf buffer at a point of its H-tree, and where that point falls on an
SRAM the legaliser moves the buffer to the halo's edge, up to 44 um from its registers (r44). Every
leaf buffer is therefore moved to the middle of its registers before the leaves are levelled.

The tree builder also hangs up to 23 leaf buffers on one upper net over up to 176 um. Such a net
gave its far leaves 40 to 55 ps of wire and a slow edge once routed in detail, where the global
routes had some of them under 15 ps (r76), and levelling to those leaves lifted whole trees. Before
the leaves are levelled, the buffer loads of an upper net whose wire takes more than 15 ps on global
routes, or whose loads span more than 50 um, are therefore split into groups of about five, each
behind a buffer at its middle, and registers on a net that also drives buffers get a leaf buffer of
their own. An SRAM's clock buffer, which hangs on the input net of the leaf buffer nearest to the
SRAM, is split with those leaf buffers. The levelling then adds delay buffers ahead of the leaf
buffers that drive registers alone, up to each tree's 90th-percentile leaf (r80: 87 split buffers,
360 lift buffers, sinks at 434.2 to 544.3 ps after matching on global routes, against 467.6 to
599.5 ps in r75). SRAM clock buffers are not levelled there. On r80 two SRAM clock pins set both
ends of the core skew across the hierarchy, 115.0 ps against the 100 ps budget, so the ECO, which
matches the trees' means on the extracted routes, also gives an SRAM clock that arrives more than
half a match buffer before the trees' target as many match buffers ahead of its clock buffer as
round the difference. Of the targets whose window over the trees is within 2 ps of the narrowest,
the ECO takes the one that ends first, because the narrowest can lie whole match buffers above every
tree (r82: 546.0 ps, against 519.0 ps taken). On r82 the core sinks are reached at 492.7 to 576.4 ps
flat, 83.7 ps apart.

An always-on tap clocks the wake sequencer, the register bus, the core side of the register port,
the core reset synchronizer, the gate enable flops and the lane stages. Its tree is balanced to the
same leaf latency as the gated trees. No flop is clocked from the trunk itself, so the core skew
budget holds between every pair of core flops.

Each gate's enable is launched by an always-on leaf flop placed beside the gate. The long wire from
the wake sequencer runs leaf to leaf, and only the short hop from that flop into the ICG is
captured early, by most of the insertion delay. That hop is timed as a clock-gating check.

The deskew and check gates are open whenever the receiver is out of QUIET, the transmit gate
whenever the transmitter is out of QUIET. A lane's gate is open while its receive or transmit side
is active, during a register access to the lane, while the lane's rx or tx reset hold flag is
set, and while core is in reset. Every gate is open in ``scan_shift`` through its test enable.

Lane roots
----------

Each lane clock is gated at its own root. The root gate's enable comes from an always-on flop at
the top (``gate_rx_enable``, ``gate_tx_enable``) through a two-flop synchronizer clocked by the
ungated root, ORed with the domain's own reset and with the core hold flag.

Inside the lane each FIFO entry is written through its own clock gate, 8 on the rx clock for the
receive FIFO and 20 on the lane's core clock for the transmit FIFO. This removes a hold multiplexer
from each of the 3,612 stored bits of a lane and the clock load of idle entries. These gates lie
within the lane's insertion budgets and take ``test_mode`` on their test enable like every other
gate.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - figure
     - budget
   * - trunk, ``core_clk`` pin to each gate's clock pin
     - at most 250 ps, all within 20 ps
   * - regional gate (LVT or SLVT ICG)
     - at most 40 ps
   * - below a gate, in a partition or the top, and the always-on tree
     - at most 300 ps, all matched
   * - core insertion, pin to any flop or SRAM clock pin
     - at most 600 ps
   * - core skew, across the hierarchy (flat)
     - at most 100 ps
   * - core window at SS, every core flop and SRAM clock pin of both levels
     - 100 ps wide, ending by 600 ps
   * - lane clocks, ``rxN_clk`` or ``txN_clk`` pin to any flop
     - insertion at most 350 ps, skew at most 80 ps

The three parts of the core path add to 590 ps, leaving 10 ps of the insertion budget. The window
puts the skew and insertion budgets together. The clock stage matches the trees on global routes,
and each lane's entry gate is delayed until the lane's own core latency (163.6 to 190.5 ps at SS in
its timing view) lands the lane's flops with the top's trees. Extracted after routing, the region
trees come out 30 to 60 ps later than the lanes (r52): the clock stage's wire estimates differ from
the extracted trunk and spine wires, and detailed routing moves some mid-tree nets to M4 and M5.

The ECO therefore matches the trees again on the extracted routes. Each tree's chain of match
buffers behind its gate or tap is shortened or lengthened by whole buffers, about 24 ps each, to the
one target arrival that gives the narrowest window ending by 590 ps. An SRAM leaf buffer whose clock
pins arrive more than 25 ps after the target hangs on the far end of a long upper tree net, and the
leaf buffers on such a net get a repeater of their own, fed from the net one level up. The 10 ps
left below 600 ps covers the estimates of the nets that the ECO changes. A leaf buffer whose
farthest register is more than 20 um away moves to the middle of its registers' bounding box, where
that brings the farthest register at least 5 um nearer: the clock stage's move to the mean leaves a
register placed apart from its cluster far from its buffer (r55: 29 um, 61.9 ps of clock-pin slew
at TT against the 60 ps limit).

The trim after the ECO changes threshold flavors only, so every routed wire stays. Where a hold miss
has no slower cell on its data path, the capture clock's buffers nearest the endpoint take a faster
flavor and the launch clock's a slower one. A clock swap moves the mean core arrival that the north
budgets count from, so each is kept only while the port registers stay within 5% of the period
less 1 ps of that mean, or no farther than before; where they stand beyond it, the farthest port
registers' leaf buffers first take a flavor that moves them toward the mean. The north inputs'
hold depends on which register the constraints take at the mean when they are read. The sign-off
weighs TT too, which the trim's session does not load, so the two can take different registers.
The 16 ps of extra hold that the trim keeps on paths from input ports is measured, not derived: on
r62's database at FF the trim's session counted the north inputs from
``u_tx_distribution/lane_tx_data[100]`` at 325.4 ps and the sign-off from
``g_deskew[2].u_deskew_lane/age_previous[2]`` at 311.2 ps, 14.2 ps earlier, and 16 ps covers that
with 1.8 ps to spare. No bound on that difference follows from the tree, so a new database can
exceed it, and the sign-off's hold item is what shows it. A pin over its slew limit has the cell
that drives it take the next faster flavor, kept where its output keeps the hold guard (r64: one
deskew pin at 0.3269 ns against 0.32 ns after the route; 296.1 ps on r65).

North-edge timing
-----------------

The neighbor's buses and LPI signals have 470 ps outside the block in each direction. Counted from
the ``core_clk`` pin, an output would have 941.2 - 28.2 - 470 = 442.9 ps for the clock insertion,
the register and the wire, which the 570 ps of insertion alone exceeds. The north-edge budget
therefore counts from the mean clock arrival at the port registers, as between two registers
clocked from one balanced tree. The SDC references the input and output delays of the ``fec_``
ports to the mean arrival (``at_mean_arrival`` on ``core``) at every corner, and the port
registers are held close to that mean. This rests on the neighbor's clock latency at its own port
registers matching this block's mean arrival at every corner, which the integration notes state
as a requirement on the chip. Any mismatch comes straight out of the 470 ps.

The mean is taken over the registers that the constraining level sees. At the top the lanes and
the SRAMs are blocks, so the mean of ``core`` and ``mgmt`` is over the top's own registers. The flat
timing check, which reads both levels' netlists at once, takes the same mean: while it reads the
top's constraints, a clock that reaches registers of the top's own counts from those alone, and a
clock that reaches only one lane's registers counts from them. Counted from a mean over both
levels' registers, the flat check read hold at FF 4.4 ps short on input paths that the top's
sign-off passed (r63).

Crossings
---------

Every asynchronous crossing is bounded by ``set_max_delay -ignore_clock_latency`` and
``set_false_path -hold``. No ``set_clock_groups`` is used, because a clock group overrides these
bounds and leaves the crossing unchecked (Metastability and Synchronizers on ASAP7, section
"Precedence trap").

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - crossing
     - bound
   * - a synchronizer input, qualified data
     - one destination period (941.2 ps into core, 1,204.7 ps into rx or tx, 10 ns into mgmt)
   * - a Gray pointer bit, core into rx or tx and rx or tx into core
     - 941.2 ps, the shorter of the source and destination periods

A Gray pointer bit is bounded by the shorter period, not the destination's. A bit that took longer
than one source period could still be in flight when the next bit changes, and the receiver could
then see a value that is neither the old nor the new pointer, so a pointer seems to step back. The
shorter bound also meets the one-destination-period rule of the requirements.

Resets
======

Each clock domain has its own active-low reset pin (``core_rst_n``, ``mgmt_rst_n``, ``rxN_rst_n``,
``txN_rst_n``). It is asserted asynchronously and released through a ``reset_sync`` of 8 stages on
the domain's ungated clock. Every other flop has a synchronous reset, because no ASAP7 scan flop has
an asynchronous one. Every gate is forced open while its domain is in reset, because the logic
behind it needs the 8 edges that clear it. The core reset reaches each lane as ``lane_rst_n``, held
low for at least 8 core edges.

Crossing hold handshake
-----------------------

Each crossing between domains A and B has a hold handshake. A's hold flag is set while A is in
reset and stays set after A leaves reset until B has echoed it back: B synchronizes A's flag and
returns it, and A clears its flag once its own reset is off and it has seen the synchronized echo
for ``SETTLE_CYCLES`` + 1 consecutive cycles. The settle count covers a stale echo left from an
earlier reset. It is 4 for the lane crossings and 32 for the register port, where mgmt is 10.6
times slower than core.

Each side keeps its crossing state cleared and makes no transfer while its own hold flag or the
peer's synchronized hold flag is set. The flag is the OR of a flop and the synchronizer output, so
it is defined even while the domain's clock is absent (mgmt at power-up, a lane before its CDR
locks), and a side whose clock is absent presents nothing. A clock gate on the far side is opened
while the flag is pending, because that side needs clock edges to clear its state.

A reset of one domain
---------------------

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - reset
     - own domain
     - other domains
   * - ``rxN_rst_n``
     - lane N's front, hunt, aligner and FIFO write side restart, lock is lost
     - lane N's core gate is opened while its rx hold flag is set. The FIFO read side is emptied
       and delivers nothing, ``lane_rx_locked`` falls. A released receiver stops its output, sets
       ``EVENTS.lock_lost`` and returns to waking while detect is high.
   * - ``txN_rst_n``
     - lane N's ``lane_tx_back`` and FIFO read side are cleared, ``tx_quiet`` = 1
     - the FIFO write side is emptied and takes no words until the handshake ends, and outside
       quiet and sleep none before word 77 of a block (`Rejoin after a tx reset`_). The sequencer
       keeps its block count and the slots go on. Lane N sends quiet until its FIFO holds 8
       entries again, and the far receiver re-hunts that lane.
   * - ``core_rst_n``
     - every core state returns to reset (both low-power idle state machines to QUIET, the lanes'
       core logic, deskew, check, distribution and every register)
     - the rx and tx sides clear their FIFO state and wait. The register port answers every
       request with ``reg_error``.
   * - ``mgmt_rst_n``
     - the mgmt side of the register port is cleared
     - a core access in flight completes and its answer is dropped

A marker and an rx reset
------------------------

An rx reset has priority over every rx register, the hunt's included. A marker that the hunt
compares while lane N's synchronized rx reset is low is dropped. No lock is declared, and the hunt
starts again from group 0 with a fast pass when the reset ends, so nothing taken from the line
during the reset survives it.

Words that the aligner wrote into the receive FIFO before the reset began were accepted before it.
The core side reads and delivers them until the rx hold flag reaches it through its two-flop
synchronizer, for up to two core cycles after the reset begins, as every crossing does. A marker
among them is delivered as a marker beat and counted in ``LANE_COUNTS``, and ``LANE_STATUS`` takes
its type and count. Its offset field shows the lock offset, which the marker carries through the
FIFO. ``lane_rx_locked`` falls no later than
the cycle after that beat, which clears the lane's marker history in deskew before the marker can
pair.

Floorplan
=========

Arrangement
-----------

The lanes stand in a row along the south edge, lane 0 at the west end, two rows (0.54 um) above
the die edge so that their SerDes pins face their die pins. The row under each lane is cut, and a
short M5 wire crosses it from each die pin to the lane pin above, which extraction needs. An odd
offset is not used, because it puts the lane's first rail against a top rail of the other supply
(the VDD to VSS short of r39). The channels between lanes are 1.350 um and carry only routes,
except the 5.670 um channel between lanes 3 and 4, which holds the regional gates, the trunk's
middle branch and the neighbor's handshake pins. Above the lanes is the north strip. Each lane's
column of the strip holds that lane's two SRAMs upright (8.36 x 33.6 um each) with their pins
facing a logic column between them, the west one mirrored. The lane's 128 bits of ``fec_rx_data``
and ``fec_tx_data`` have their pins above that logic column, and an 8 um band above the SRAMs
holds their registers. The register stages are placed by the timing-driven placer between the
register bus and the lane that each serves. The register port and the scan ports are on the west
edge, level with the north strip.

Sizes
-----

A partition's outline follows from its cell area at 58% utilization and an aspect of 1:2.5
(tall), rounded up to the 0.054 um site and the 0.27 um row. The flow takes the cell area after
the swap to scan flops, so that the swap does not use up the margin. Partitions and SRAMs are
placed on a 0.432 um grid.

The outline goals of both levels follow from the areas measured at the RTL freeze. A partition's
cells at its 58% start give 8,645 um2, against a goal of 8,700 um2. At the top, eight partitions of
8,637 um2, sixteen SRAMs of 8.36 x 33.6 um with their 2 um halos (7,436 um2), the top's own
4,100 um2 of cells at its 52% start (7,885 um2) and the core margin give a goal of 85,000 um2.
The receive and transmit repairs after the freeze added 2.8% to the partition's cells, so its
outline at 58% exceeds the goal. Held at the earlier 8,653 um2 the same cells filled 61.3% of the
free core at placement, more than 2 points over the start (r72), so no outline meets both.

.. list-table::
   :header-rows: 1
   :widths: 36 22 28 14

   * - item
     - plan
     - measured
     - run
   * - partition cells
     - 24,000 (first estimate)
     - about 37,000 at synthesis, 41,700 routed
     - r01, r43
   * - partition outline, area / 0.58 at 1:2.5
     - 8,700 um2 at most
     - 59.832 x 150.120 um, 8,982 um2 (58.698 x 147.420 um, 8,653 um2 before the repairs)
     - r80, r43
   * - top's own cells
     - 18,000 (first estimate)
     - about 28,000 to 29,500 placed (4,100 um2), 38,000 routed
     - r39, r41
   * - channels between partitions (at most 10 um)
     - as narrow as routing allows
     - 1.350 um, 5.670 um between lanes 3 and 4 (0.972 and 5.724 um in r41, with the lane one site
       narrower)
     - r44
   * - north strip: 2 um gap, 33.6 um SRAM, 2 um halo, 8 um pin band
     - 45.6 um
     - 46.44 um above the lanes
     - r41
   * - die
     - 85,000 um2 at most, about 3:1
     - 485.946 x 193.860 um, 94,205 um2, 2.51:1 (r41: 483.300 um wide, 93,693 um2)
     - r44

The goal cannot be met with the lanes in one row and their SRAMs upright. An SRAM with its halo is
12.36 um wide, more than a channel may be, so each pair stands above its lane. The eight lanes take
469.584 um of width (r43), and the lane, the offset rows, the gap, the SRAM and its halo take 185.76 um
of height, so the outline cannot be smaller than 87,230 um2 even with no channel, end or pin band.
Without the pin band the global router stopped in the logic columns (fp-a), with a 4 um band it
routed after twice the extra iterations of the 8 um band (fp-c, 91,866 um2), and r41 takes the 8 um
band. The SRAM height also keeps the top's own cells at about a quarter of its free core, against
the 52% start.

The lane comes out above the first estimate because of the hunt, about 1,000 cells an offset.
``HUNT_OFFSETS`` stays at 16 for this release. At 8 the lane would be about 29,000 cells, but the
hunt doubles to 1,658 ns and the wake rises from 960 ns to about 1.8 us, against 2 us. The run
record "Lane partition cell count at first synthesis" gives every unit.

Utilization measures
--------------------

Three measures are used, and every figure names its measure:

* partition utilization, a partition's cell area over its core area (start 58%),
* top utilization, the top's own cell area over the core left after the partitions, the SRAMs and
  their halos (start 52% in the requirements, about 13% with the estimates, 17.9% placed in r07),
* the sign-off tool's ``utilisation_pct``, which counts the partitions and SRAMs as placed area
  (about 74% with the estimates).

Routing and power grid
----------------------

Partitions route M1 to M5, with their supply on M1, M2 and M5 and their pins on M5. The top routes
signals up to M7, with M6 and M7 straps over the partitions joining their M5 supply. A second set
of wider M6 straps lies over the lane row only, midway between the others, because the drop at a
lane is set by the run from its M5 pins to the next M6 strap (VSS 2.074% at lane 7 in r48, 1.211%
with the second set in r49). The static IR
drop limit of 3% per rail is shared as 1.0% inside a partition and 2.0% at the top, because the
drops of the two levels add. Each SRAM is taken as 1.5 mW. SLVT cells are at most 35% of the cells
of each level.

Measured figures
----------------

Physical figures come from the runs of the run table, at the SS corner with the SDC's 5% derates
and 3% setup uncertainty, and from the sign-off command where it is named. Bench figures come from
the testbench runs named, read by the sign-off command's bench check on the present RTL.

.. list-table::
   :header-rows: 1
   :widths: 40 36 24

   * - figure
     - value
     - run
   * - partition cells
     - 38,119 cells at synthesis, 43,069 routed
     - r80
   * - top cells
     - 28,097 cells at synthesis, 37,174 routed
     - r82
   * - partition utilization
     - 68.0% routed
     - r80
   * - top utilization (own cells)
     - 31.9% routed
     - r82
   * - SLVT share of cells
     - lane 25.0%, top 16.6%, routed
     - r80, r82
   * - lane setup and hold, routed and extracted, both modes, SS to FF
     - met; sign-off setup +6.3 ps, hold +7.4 ps
     - r80, sign-off
   * - lane clocks after the trees
     - rx 254.5 to 276.3 ps, core 210.4 to 223.4 ps, tx 184.6 to 197.8 ps
     - r16
   * - top setup and hold, routed and extracted, both modes
     - met; sign-off setup +10.3 ps at SS, hold +0.1 ps at FF; flat timing met at SS and FF
     - r82, sign-off and flat
   * - core clock across the hierarchy, extracted, SS
     - insertion 492.7 to 576.4 ps, skew 83.7 ps
     - r82, flat
   * - trunk arrival at the eleven gates, extracted
     - 88.7 to 93.5 ps at SS, 4.8 ps apart; 52.3 to 53.9 ps at FF, 1.6 ps apart, on the trunk
       report's own extraction
     - r82
   * - receive and transmit payload at the north edge
     - 849.96 Gb/s and 849.96 Gb/s
     - bench ``workload``
   * - worst wake from quiet
     - 990.0 ns, of the limit's 2,000 ns
     - bench ``wake_group7``
   * - wake after a SLEEP marker and a quiet of random words with detect high, from the first
       WAKE marker
     - 873.4 ns after 200 words, 562.8 ns after 1,800 words
     - bench ``lowpower``
   * - wake after a quiet of random words that followed a SLEEP marker sent before two lanes had
       locked, or in which one lane was reset or its rx clock stopped, from the first WAKE marker
     - 562.8 to 874.4 ns
     - bench ``wake_group7`` and ``wake_groups``
   * - the same after a SLEEP marker sent after one REFRESH or one WAKE block, before any lane
       had locked
     - 770.8 and 769.9 ns
     - bench ``wake_group7``
   * - the same after a SLEEP marker that met one lane's slow pass
     - 336.0 ns (40 random words)
     - bench ``bit_errors``
   * - the same after a SLEEP marker sent after a core reset in data mode, before any lane had
       locked
     - 662.6 ns (457.4 to 873.4 ns over seeds 1 to 9)
     - bench ``resets``
   * - lock through a fast pass on a far end already in data mode, its first NORMAL marker in the
       second fast pass
     - 1,029.1 ns from reset
     - bench ``restart``

Both levels are routed to GDS. The lane's timing and clock figures are within their limits, and so
are the top's setup, hold, core insertion and skew, trunk and lane clocks. The payloads are timed over a whole normal-marker
period, each transfer against the one 21,760 transfers later.

Power
=====

In quiet the wake sequencer closes both lane root gates of every lane and all eleven regional
gates. What remains switching is the trunk up to the gates, the always-on tree with the wake
sequencer, register bus, register port, lane stages and gate enable flops, the ungated roots of the
lane clocks that still run (up to their gates and enable synchronizers), and the mgmt domain.
Leakage remains everywhere.

The idle figure is the standard-cell power of the routed top under the quiet workload, over the
same under the full-load workload. SRAM power is part of neither figure. The ratio must be at
most 15%.

.. list-table::
   :header-rows: 1
   :widths: 36 24 40

   * - figure
     - value
     - activity
   * - standard-cell power, full load
     - 342.775 mW at SS, routed top r82
     - bench ``workload``, 3,104.5 to 6,104.5 ns
   * - standard-cell power, quiet
     - 20.798 mW at SS, routed top r82
     - bench ``quiet``, 1,106.3 to 3,106.6 ns
   * - idle ratio (at most 15%)
     - 6.1%
     - ``scripts/run_checks.sh isonoe_pcs idle_power``

Both figures are taken on the routed top with its clock trees and extracted parasitics, because the
trunk and the always-on tree still switch in quiet.

Test
====

Scan chains are stitched for each clock domain and each level and never mix domains, with at most
about 600 flops a chain. A lane has 12 chains (5 rx, 1 tx, 6 core) and the top 16 of its own
(15 core, 1 mgmt), 112 in all at the die. Reset synchronizer flops are left out of the chains. Every
gate takes ``test_mode`` on its test enable.

In scan shift ``test_mode`` is timed into the regional gates' test enables against the core clock
that reaches them through the trunk, so its hold need is the trunk's latency (98.6 ps at SS and
78.4 ps at FF at the gates nearest the west pins in r41). The functional flow holds ``test_mode``
at 0 and repairs nothing on it, so the top's clock stage puts four hold cells and a buffer behind
its port buffer. The shift's 3.0 ns budget leaves ample setup for the added delay.

``test_mode`` also has a budget on each lane clock, for the gates inside the lanes. A lane counts
its ``scan_mode`` budget from the mean arrival of each of its clocks, so the top's scan-shift
constraints take these references from ``at_mean_arrival`` as well: at the top no register is on a
lane clock and the reference is the die pin, and in a flat view of both levels it is the lane's own
registers, as in the lane. Counted from the die pin in a flat view, the path from ``test_mode`` to
lane 0's transmit-entry gates, clocked by core through the trunk, missed hold at FF by 4.1 ps on
12 gates (r63).

The flow stitches the chains after global placement, in strips along the edge that holds the scan
pins, so that each chain starts and ends near its own pins. A synchronizer's first stage is
stitched straight into its second stage and never ends a chain. The chains measured on the stitched
databases are:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - level
     - domain
     - chains
     - flops a chain
   * - lane
     - rx
     - 5
     - 534 to 544
   * - lane
     - tx
     - 1
     - 200
   * - lane
     - core
     - 6
     - 514 to 523
   * - top
     - core
     - 15
     - 350 to 375
   * - top
     - mgmt
     - 1
     - 100

A shift through every chain passes on the routed lane's netlist and, with the lane's netlist linked
into all eight instances, on the stitched top (112 chains).

RTL freeze
==========

The RTL is frozen at commit 2e86353. A later change to ``rtl/`` needs a reason from a report, a
review or a failing test, given in its commit. The runs of the first full pass already name such
reasons for the top: single registers broadcast across the strip to every lane column
(``lane_tx_lpi``, ``lane_rehunt``, the configuration address and the far lanes' scan inputs)
missed setup by up to 182 ps at global route (r33).

Changes after the freeze
------------------------

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - change
     - reason
   * - a register stage beside each lane on ``cfg_req``, ``cfg_write``, ``cfg_addr``,
       ``cfg_wdata``, ``lane_rehunt``, ``lane_tx_lpi`` and ``lane_tx_refresh``, and on the lane's
       ``cfg_ack`` and ``cfg_rdata`` (`Broadcasts to the lanes`_)
     - the worst setup path of the routed top was ``u_reg_bus/cfg_write`` to ``u_lane7/cfg_write``,
       -118.3 ps at SS in the sign-off run (r39), and these broadcasts were the top's longest paths
       since r33. The lane's answer crosses the same distance, and ``u_reg_bus/bus_rdata`` was
       among the worst placed paths (r31, r32).
   * - the register bus waits 34 core cycles for a lane's answer instead of 32
     - the stages add a cycle each way, and the lane keeps its own 32 cycles
   * - in closing, an open rx root gate stays open until the deskew and check gates close
     - ``lane_rehunt`` rose in the cycle in which the rx gates closed, so the hunt never took it,
       and after a sleep ``STATUS`` showed every lane locked in quiet, against the partition
       interface
   * - a lane whose FIFO a tx reset cleared outside quiet and sleep drops its words up to word 77
       of a block of slots or of a refresh block before it writes again (`Rejoin after a tx
       reset`_)
     - the lane restarted at 8 entries from any slot, settled about 4 entries below the other
       lanes and ran dry at a block boundary (design review R-7)
   * - every lane word is written on a common grant, own words with ``lane_tx_own`` = 1, and the
       marker after a refresh block is written without a grant as after a block of slots
       (`Sequencer and ready`_)
     - each lane wrote its own words when its FIFO had room, so a change of ``lane_tx_lpi`` or
       ``lane_tx_refresh`` between the lanes' block ends ended a refresh on different blocks, and
       the lanes' marker counts stayed apart
   * - the transmit reader also starts on the quiet entry, and a low ``fec_tx_lpi`` at the end of
       a refresh starts a wake
     - a lane that rejoined with fewer than 8 words left before quiet never read them, and the
       transmitter stayed in refresh or sleep
   * - a lane's hunt after its own SLEEP marker makes only fast passes, and a quiet line restarts
       the fast pass (`Window and hunt`_)
     - a far end that stayed quiet after its SLEEP marker with detect high was found only by slow
       passes, whether the quiet line carried zero words or arbitrary ones
   * - a lane whose rx clock stops drops its lock, and a deskew buffer about to be overwritten
       ends the release
     - such a lane kept its lock, and rows from overwritten entries were released once its clock
       returned
   * - the slow-pass flag travels with its window through the compare pipeline
     - a lock on the last compares of a fast pass read as a slow-pass lock
   * - the rx side reloads ``LANE_CONTROL`` in every rx cycle while ``lane_rehunt`` is high
     - two writes with the rx gate closed flipped the toggle twice, so the rx side kept the old
       tolerance while the register read the new one, which the bench run ``tolerance`` found
       (design review R-8)
   * - a marker carries its lock offset through the receive FIFO (`A marker and an rx reset`_)
     - the core copied the rx register of the offset when a marker left the FIFO, and an rx reset
       could clear its bits on the same edge
   * - every lane keeps to fast passes from the first SLEEP marker that any lane delivers until
       the release, the close or one rapid period after the far end's rapid phase, on the wake
       sequencer's level ``lane_fast_hunt``, which restarts a slow pass as a fast one and leaves a
       fast pass in progress alone, in place of the fast passes that each lane kept from its own
       SLEEP marker until its next hunt (`Window and hunt`_)
     - a lane that had not locked when the SLEEP markers passed (a sleep during a short wake or
       refresh), or whose rx reset or stopped rx clock started a new hunt in the quiet, began a
       fast pass that ran out in the quiet, went on in slow passes and missed the wake's rapid
       phase. Held until the release, the level left a wake that outlasted its rapid phase to
       find NORMAL markers in fast passes (288.4 us against 210.6 us in slow passes), and a
       restart on every rise sent a lane in a fast pass back to group 0 after a WAKE marker had
       passed it (a wake straight out of the sleep that ends a refresh)
   * - ``lane_fast_hunt`` also rises as a wake opens on a detect that was low
     - a far end that sent its SLEEP marker after one REFRESH or WAKE block, before any lane had
       locked, raised no level, so the lanes went on in slow passes and locked 186.1 us after the
       first WAKE marker of the next wake
   * - ``lane_fast_hunt`` also rises as the first wake after a core reset enters waking
     - after a core reset with detect high, a far end that slept before any lane had locked and
       woke out of a quiet of random words was released 81.3 to 186.1 us after its first WAKE
       marker, through slow passes

The stage adds one core cycle (0.94 ns) to the worst wake. On the changed RTL all twelve bench runs
pass with both payloads at 849.96 Gb/s and the wake figures of the frozen RTL (``workload``
960.1 ns). The worst wake is now 990.0 ns, in ``wake_group7``, whose lanes in group 7 lag the first
detecting lane by 28 to 30 words. The stages are placed and timed on the routed top r80, which
includes ``lane_fast_hunt``, its stage flop beside each lane and the level's rapid-phase count with
the rise at a wake out of a quiet line.

With a core reset counted as a low detect, the twelve bench runs pass with the same payload and wake
figures, and ``restart`` locks every lane through a fast pass, released 1,029.1 ns after the reset.
The wake after a core reset and a sleep before any lock (``rx_wake_after_reset_sleep`` in ``resets``)
is released 662.6 ns after its first WAKE marker at the bench's seed, and 457.4 to 873.4 ns over
nine seeds.
