r35: top clock stage with the SerDes budgets at the lane's registers
====================================================================

Run r34 stopped in hold repair with 5,580 endpoints, the worst at ``u_lane0/rx_data[31]``. With
clocks propagated, the top's mean-arrival reference for ``rx0`` finds no register at this level,
because the lanes are hardened blocks, so the SerDes inputs were counted from the clock port while
the lane's view checks them against its own tree. On the r32 placement with estimated wires:

.. list-table::
   :header-rows: 1

   * - hold at FF, propagated clocks
     - before (1bb12ba constraints)
     - with the offsets (df8dd55)
   * - ``u_lane0/rx_data[31]``
     - -112.8 ps
     - +48.4 ps
   * - ``tx0_data[3]``
     - +168.2 ps
     - +54.8 ps

The constraints now count the SerDes ports and the lanes' rx and tx scan ports from the lane's clock
pin plus the mean tree latency inside the lane (231.2 ps rx and 157.0 ps tx at SS), read from the
clock-tree paths of the lane's timing view.

The clock stage was then run again with the same command as r34 (flow/cts.tcl, routed lane views,
six threads, 857 s). Setup after the trees reads -41.5 ps on core. Hold repair still stops at the
buffer limit:

::

    [INFO RSZ-0046] Found 5567 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -92.340 | -105320.008 | u_tx_distribution/north_data[375]$_DFF_P_/D
        final |       0 |   13452 |            0 |    +1.2% | -21.111 | -13751.706 | u_tx_distribution/north_data[442]$_DFF_P_/D
    [ERROR RSZ-0060] Max buffer count reached.

The SerDes inputs are gone from the list. The misses are now the north inputs: ``fec_tx_data``
counts from the mean core arrival at the port registers, and the transmit region's leaves sit up to
about 90 ps after that mean, so every one of its 1,024 input registers needs delay. The cure lies in
the trees, not in the budget: the transmit region has to sit at the mean with the other regions,
within the 100 ps core skew, before hold repair can close the remaining tens of picoseconds.
Nothing was routed.

The SerDes offsets did not survive the sign-off's constraint check, which reads port delays as
written against the specification's limits (minimum at most 0, maximum at least 0.45 ns):

::

    fail input_delay/func: rx0_data[0], rx0_data[100], rx0_data[101] and 1021 more: [0.2312, 0.6812] ns
    as written at SS (min at most 0, max at least 0.45)

They were taken out again (832ac94), so the receive inputs' hold miss at the top is open once more.
It is a design matter: either the lanes' receive input registers sit on an early branch of the rx
tree, so that the lane meets a budget counted from its pin, or the SerDes launch is specified
against the lane's register arrival at the die.
