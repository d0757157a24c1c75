r78: the top clock stage on r75's placement, with the long upper nets split
==========================================================================

The clock stage of r75 lifted every leaf of a tree to its 90th-percentile leaf, so a tree with a
few late leaves was lifted as a whole and the trees were matched to it (core_spine9_tap2 at 467.6
to 599.5 ps on global routes, 514.8 to 661.6 ps flat at sign-off). r76 (first lift pass at 30 ps a
buffer) gave 474.4 to 568.1 ps on global routes and still stopped the ECO on FLW-0044 once routed in
detail, with registers up to 640.2 ps.

Cause
-----

The late leaves of r76's routed database sit below second-level tree nets that the tree builder
loaded with ten to twenty-three leaf buffers over 62 to 176 um. Read on r76's route stage
extraction (SS)::

   clkbuf_2_3_0_core_spine9_tap2_net/Y   out 512.4  wire 38.2 to 52.8 ps  11 loads  hpwl  86.0 um
   clkbuf_2_1_0_core_spine8_tap1_net/Y   out 469.6  wire 45.7 ps          23 loads  hpwl 175.7 um
   core_lift77/Y (BUFx8 behind that net)  out 598.2 (47.6 ps in the cell, slow input edge)

On global routes the stage had some of these nets under 15 ps of wire, so the levelling lifted the
leaves around them. A second cause showed in the first trial below: a buffer that drives registers
and buffers counted as a leaf, and three lift buffers ahead of clkbuf_2_3_0_core_spine9_tap2 moved
eleven leaves at once.

Trials
------

Each trial ran the clock stage alone (``flow/cts.tcl``, 4 threads) on r75's placement and lane views,
and is judged on the stage's own table after matching (global routes, SS, every core sink, lanes at
the middle of their own latency).

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - buffers
     - trees after matching
   * - r76
     - first lift pass at 30 ps a buffer
     - 531 lift
     - 467.2 to 568.1 ps (target 499.7)
   * - a
     - buffer loads of a net with over 15 ps of wire split into groups of five, each behind a
       BUFx16f at its middle
     - 58 split, 524 lift
     - 440.5 to 567.3 ps (target 504.0)
   * - b
     - also nets whose loads span over 50 um; only buffers that drive registers alone are lifted
     - 69 split, 463 lift
     - 403.8 to 511.2 ps (target 482.9)
   * - c
     - also a leaf buffer of its own for the registers on a net that drives buffers
     - 69 split, 3 leaf, 478 lift
     - 440.4 to 511.5 ps (target 487.8)

Trial a left core_spine9_tap2 at 481.8 to 567.3 ps: its late leaves were behind the upper buffer that
had been lifted, which trial b stopped. In trial b the registers on mixed nets, no longer lifted,
stayed early (403.8 ps); trial c gave them a leaf buffer each. Trial c is commit 58798b9, and the
trunk stayed at 158.7 to 165.1 ps (6.5 ps apart) in every trial.

The spine8_tap1 net of seventeen leaf buffers still takes 57.3 ps of wire after the split, because
its driver stands at one end of a 176 um span: the split groups its loads but keeps the long wire.
None of the trials was routed in detail; the layout r77 is the first.
