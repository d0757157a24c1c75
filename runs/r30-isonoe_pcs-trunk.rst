r30: core trunk and top trees on the r10 placement
=================================================

The clock stage of the top (flow/isonoe_pcs/clock.tcl) was developed on a copy of the r10 placed
top, whose lanes were then only placed, so their clock pins looked like 282 fF with 0 to 393 ps
behind them. For these runs the lane's core pin was given 2 fF and a latency of 190 to 240 ps in a
copy of its view, close to what the lane's own tree gives (206 to 224 ps). All figures are placement
estimates at SS with the clock wires taken as M6 (M5 where noted).

Trunk
-----

A root buffer under ``core_clk`` feeds two branch buffers in the channels between lanes 1 and 2
and between lanes 5 and 6, each of which feeds two pair buffers in the channels that lie midway
between the gates of lanes 0 and 1, 2 and 3, 4 and 5, 6 and 7. The deskew, check and transmit
gates in the middle channel first hung on a branch of two buffers there, which reached them 47 ps
before the lane gates. Their branch now runs beside the west branch: its first buffer stands beside
the west branch buffer and its second beside the lanes 2 and 3 buffer, so that both branches see
the same root wire.

.. list-table::
   :header-rows: 1

   * - middle branch
     - lane gates (ps)
     - middle gates (ps)
     - spread SS / FF (ps)
   * - in the middle channel (M6 estimate)
     - 172.3 to 172.9
     - 125.5 to 126.1
     - 47.4 / not run
   * - beside the west branch (M6 estimate)
     - 172.0 to 176.2
     - 179.3 to 179.8
     - 7.8 / 12.1
   * - second buffer at lane 3's gate
     - not kept
     - not kept
     - 10.9 / 12.9
   * - second buffer midway to the middle gates
     - not kept
     - not kept
     - 13.2 / 14.5

Trees
-----

The tree builder left 100 to 190 ps between the near and far leaves of the strip-wide trees
(deskew, check, transmit, always-on), for example 332 to 509 ps on the deskew gate's tree. Larger
clusters and stronger cells (20 sinks, 40 um, up to BUFx16f) took the worst from 231 to 151 ps.
Early leaf buffers now get delay buffers ahead of them up to their tree's 90th percentile, and
each tree is then matched to the latest one by buffers behind its gate. With an estimate of
21.6 ps for each added buffer the first leveling overshot the deskew tree by 70 ps; the count is
now rounded down and a second pass corrects it.

.. list-table::
   :header-rows: 1

   * - tree (SS, ps)
     - as built
     - leaves levelled
     - matched
   * - lane gates (lane registers at mid latency)
     - 412 to 416
     - 412 to 416
     - 480.5 to 485.3
   * - check gate
     - 397.0 to 493.1
     - 464.9 to 511.6
     - 482.0 to 528.7
   * - deskew gate, SRAMs included
     - 331.9 to 508.9
     - 471.9 to 509.4
     - 471.9 to 509.4
   * - transmit gate
     - 433.3 to 495.7
     - 456.9 to 499.3
     - 480.9 to 523.2
   * - always-on tap
     - 384.3 to 478.2
     - 427.5 to 476.6
     - 475.6 to 524.8

The leveling took 564 delay buffers against 316 buffers in the trees themselves, which is costly
in area and in the always-on tree's idle power; leveling at the level above the leaves would need
fewer. The SRAMs first hung on the nearest leaf net of the deskew tree, 80 um away, and were clocked
at over 1 ns with 600 to 800 ps of slew; each now has a leaf buffer of its own beside its pins.
Not checked here: routed parasitics, the fast corner of the trees, and hold.
