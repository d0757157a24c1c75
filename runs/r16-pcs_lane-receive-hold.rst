r16: the lane holds its receive data against its own pin
========================================================

The top's clock stage had stopped on the lanes' receive inputs (r34, r35). The die launches
``rxN_data`` against the clock that the SerDes sends beside it, the top has no register of its own on
those ports, so the top counts their budget from the clock at the die pin, and the lane's timing view
asked for the whole of its rx tree as hold time at each ``rx_data`` pin (about 150 ps at FF). The
lane's constraints now count ``rx_data`` from ``rx_clk`` at the pin, minimum and maximum, and the
lane's sign-off configuration judges those ports against the pin. The lane's flow then puts the
delay inside the lane, between the pins and ``u_rx_front``'s input registers.

The same run buffers every port that meets logic directly and repairs the test-enable net's slew in
the placement stage, where the ECO stage had done it before (r15), and the route stage repairs slew
with a 10 ps margin.

First attempt: buffers as delay
-------------------------------

With the stock buffers the clock stage found 4,333 hold endpoints and added 7,434 buffers, about
twelve ``BUFx2`` on each receive bit. They crowded the south edge, and global routing stopped::

   [ERROR GRT-0116] Global routing finished with congestion.

   violation type: Horizontal congestion
   srcs: net:incoming\[107\] ... net:port_net_rx_data_68 net:port_net_rx_data_67 ...
   comment: capacity:11 usage:23 overflow:12

with 860 congested cells, all along the receive front.

Second attempt: the kit's delay cells
-------------------------------------

The hold delay cells (``HB1xp67`` to ``HB4xp67``), which the flow keeps out of every other repair,
are now allowed while hold is repaired, in the clock and route stages. An ``HB4xp67`` gives about
40 ps at FF against 12 ps for a ``BUFx2`` of the same area.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - stock buffers
     - delay cells
   * - hold buffers after the trees
     - 7,434
     - 4,916
   * - global route
     - GRT-0116, 860 congested cells
     - no overflow, 38.1% usage
   * - detailed route markers by pass
     - not reached
     - 9,378, 859, 450, 23, 5, 5, 0

The delay cells are slow at SS (120 to 176 ps each, against 40 at FF), so the receive inputs now
bind setup: the worst is ``rx_data[84]``, through six ``HB4xp67`` and the port buffer, at +5.4 ps on
the extracted routed database, with the capture register a whole tree (254 to 276 ps) behind the pin.

Extracted timing, SS and FF in one session:

::

   routed: setup 5.4 ps, hold 8.9 ps, 26 slew and 0 capacitance misses, 0 ports without a buffer

The ECO stage buffered the one net behind the 26 slew misses and routed its 11 changed nets again.
The detailed router redid the whole lane (13,009, 998, 569 and 0 markers, 55 minutes on seven
threads). After it: setup core +19.0 ps, rx +7.5 ps, tx +168.9 ps, hold +5.3 ps, no slew miss, no
marker; 41,270 cells and 5,909.4 um2, SLVT 24.4%.

Lane clock latency after the trees (placement parasitics, midway between early and late):

.. list-table::
   :header-rows: 1

   * - clock
     - SS min / mean / max (ps)
     - FF min / mean / max (ps)
   * - rx
     - 254.5 / 264.4 / 276.3
     - 161.9 / 168.8 / 182.7
   * - core
     - 210.4 / 217.7 / 223.4
     - 128.3 / 133.5 / 142.4
   * - tx
     - 184.6 / 192.5 / 197.8
     - 119.2 / 125.2 / 129.7

Stage times on seven threads: placement 73 s, clock 175 s, route 50 min, ECO 55 min, finish 87 s.

Sign-off
--------

The sign-off command's full run on this database (``signoff run signoff/pcs_lane.toml``) passed
every check but one. Electrical, which had failed on r14 with 52 slew pins and 19 unbuffered ports,
now finds neither. The one failure is the record check: the wire length moved more than 2% from the
row that r14 wrote::

   FAIL  record       22 of 23 items passed, 0 s
           fail wire_length_um: 1.7483e+05, recorded as 1.6746e+05 (within 3.35e+03)
   SIGNOFF FAIL pcs_lane (not signed off): 26 passed; failed: record

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure (sign-off)
     - r14
     - r16
   * - setup slack, func SS
     - +21.5 ps
     - +7.5 ps
   * - hold slack, func FF
     - +5.0 ps
     - +5.3 ps
   * - slew misses, unbuffered ports
     - 52, 19
     - 0, 0
   * - cells, cell area
     - 42,300, 5,830.4 um2
     - 41,270, 5,910.2 um2
   * - wire length
     - 167,460 um
     - 174,833 um
   * - IR drop
     - 0.26%
     - 0.27%
   * - power under the workload
     - -
     - 18.93 mW
   * - mutants caught
     - 26 of 30
     - 26 of 30 (86.7%)
   * - clock latency (rx, SS) and skew
     - -
     - 244.7 ps, 33.7 ps

The record row was renewed for the routing figures with ``--only routing --record``; a full run
after that is needed for the lane to read PASS, and the top's levels check waits on it.
