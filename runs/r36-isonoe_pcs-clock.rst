r36: top clock trees levelled on global routes
==============================================

The top's trees were levelled and matched on placement estimates in r33 and r34, with every clock
wire taken as M6, and they drifted apart once routed. The clock stage of r34 was repeated on the
same placement (the r32 database) with the routed lane's views, and each net of the trees was
compared on placement estimates and on a global route made as the route stage makes it. The upper
tree levels route on M6 and M7, as estimated, and their nets moved by -16 to +47 ps. The leaf nets
do not: the router keeps only clock nets that drive no register on the clock layers, and of the
leaf nets' 17.5 mm of wire, 7.7 mm lay on M2 and 4.9 mm on M3, whose resistance is three to four
times that of M6. Short leaf nets moved by a few picoseconds and long ones by up to 87 ps. The
longest were in the always-on tree. Its one tap sat in the middle, and the tree builder put every
level of its tree within a few micrometres of it, so the enable and reset flops beside the far lane
gates hung on leaf nets of up to 385 um, with as much as 96 ps between the loads of one net.

The trunk drifted for a second reason. The west branch net was routed 75 um up and back down on
M7 to find room on M6, while the east branch ran straight, so the west gates came 21 ps after the
east ones. On a later incremental route the same branch ran straight again, so a trunk balanced on
one global route does not stay balanced on the next.

Changes in the clock stage
--------------------------

The always-on registers now hang on five taps, one on the middle gates' trunk node as before and
one on each lane pair's trunk net, and each register goes to the nearest tap. After the trees are
built the stage makes a global route with the route stage's settings. The early trunk branches get
trunk buffers ahead of their last buffer until every branch is within 4 ps of the latest. The
leaves are then levelled and the trees matched on global-route parasitics, and every change is
routed again incrementally before the next measurement. ``insert_buffer`` stopped on these
parasitics (``EST-0104 inconsistent parasitics state``), so the stage adds its buffers with odb.
Splitting long leaf nets with copies of their leaf buffer was tried and left out: the copies hung
on upper nets 230 um long, and the far registers came 100 ps later than before.

The nets that the stage makes used to carry their driver's name, and a SPEF node such as
``core_trunk_root:7`` was then read as a pin of the cell ``core_trunk_root``, so those nets lost
their parasitics whenever a SPEF was read (the trunk report read 108.9 ps at every gate). They are
now named after their driver with ``_net`` added.

Figures
-------

Both columns are read on a fresh global route of the clock database (the measure of r33 and r34),
at SS unless marked, with the lanes at their pin plus 176.3 ps, the middle of their own latency.
Hold is counted at FF on the same parasitics before any hold repair, without margin.

.. list-table::
   :header-rows: 1

   * - figure
     - before (r34 method)
     - after
   * - always-on registers, min / mean / max (ps)
     - 471.3 / 509.2 / 619.5
     - 498.1 / 532.4 / 555.2
   * - lane registers (ps)
     - 467.8 to 499.3
     - 523.2 to 547.3
   * - deskew gate, registers (ps)
     - 450.6 / 476.3 / 512.8
     - 477.7 / 513.0 / 576.8
   * - deskew gate, SRAM clock pins (ps)
     - 376.4 / 468.9 / 509.7
     - 417.5 / 491.3 / 525.7
   * - check gate (ps)
     - 448.8 / 476.1 / 531.4
     - 481.9 / 508.4 / 567.2
   * - transmit gate (ps)
     - 444.6 / 472.1 / 543.2
     - 476.5 / 504.3 / 593.4
   * - all top core registers (ps)
     - 444.6 / 478.3 / 619.5
     - 476.5 / 510.4 / 593.4
   * - spread of the top core registers, SS / FF (ps)
     - 174.9 / 158.6
     - 116.9 / 115.5
   * - trunk, eleven gate clock pins (ps)
     - 155.1 to 184.5
     - 203.8 to 222.0
   * - trunk spread (ps)
     - 29.4
     - 18.2
   * - hold endpoints at FF (in u_tx_distribution)
     - 3,952 (1,368)
     - 3,718 (1,301)
   * - worst hold at FF (ps)
     - -160.0 (always-on scan inputs)
     - -112.8 (``u_lane*/rx_data``)

The trunk report on the same global route, from its SPEF:

::

   max arrival at ss: 221.4 ps
   spread at ss: 18.3 ps
   max arrival at ff: 143.4 ps
   spread at ff: 10.8 ps
   PASS trunk arrival

The tails of the trees move from one global route to the next. The stage's own last route put the
latest register at 624.9 ps after matching, the fresh route above at 593.4 ps, and a
second fresh route in another session 509 to 634 ps for the transmit tree. On that route 80% of the
transmit registers lay within 27 ps (526 to 553 ps) and the latest 1% came from a few leaf nets,
one of them 131 ps from its leaf buffer to its 15 registers at the west end of the strip.

The whole clock stage (``flow/cts.tcl`` with this ``clock.tcl``, six threads) then ran through in
14 minutes. Its hold repair, on placement estimates with the stage's 15 ps margin and the kit's
hold delay cells, no longer stops at the buffer limit:

::

   [INFO RSZ-0046] Found 5415 endpoints with hold violations.
       0 |       0 |       0 |            0 |    +0.0% | -129.514 | -203551.047 | u_lane0/rx_data[31]
   final |      20 |    9760 |            0 |    +1.3% |  15.000 |   0.000 | u_tx_distribution/lane_tx_data[965]$_SDFF_PN0_/SI
   [INFO RSZ-0032] Inserted 9760 hold buffers.

After it the stage reads setup +2.3 ps on core and hold +12.7 ps, on placement estimates.

What is still open
------------------

The core skew target of 100 ps is missed by 17 ps at SS. The transmit tree alone spans 117 ps,
and its late tail is what the north inputs see: at FF its registers reach 413.2 ps against a mean
core arrival of 330.8 ps, so the sign-off's 47 ps window around the mean is not met there and part
of ``fec_tx_data`` still needs hold delay. Insertion is 593.4 ps at the latest register on this route,
within 600 ps by little, and 634 ps on the second route, so the 600 ps limit is not yet held. The worst hold figure is now the lanes' receive data, which the lane's new
constraints carry from its next run. The trunk meets 20 ps on this route, but the route stage makes
its own global route, and the trunk is not yet routed ahead of the rest. The global router leaves a
net that already has wires alone and keeps its guides, and the detailed router, given guides for
the trunk nets only, routed all 14 of them (1,145 s, most of it pin access). After that, though,
global-route parasitics had no route for the wired nets (``EST-0026 Missing route to pin``) and put
the gate clock pins 43 to 106 ps early and 42 ps apart, so the route stage's repairs would time the
trunk wrongly. The trunk is therefore still routed with the rest. Nothing after the clock stage was run, and
the hold figures after repair are on placement estimates, which put the trees' tails up to 50 ps
early against global routes.
