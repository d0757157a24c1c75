Lane partition cell count at first synthesis
============================================

The lane partition ``pcs_lane`` was synthesized from the RTL at commit 0b758c2 with the flow's
Yosys script (SS corner, LVT, RVT and SLVT, DFFHQx4 barred, every unit kept as its own module)
and ``HUNT_OFFSETS`` = 16. Counts include the buffers that ABC inserts, 2,622 of which the
floorplan stage removes before placement buffers the nets again.

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 14

   * - unit
     - cells
     - area (um2)
     - flops
   * - ``u_hunt`` (``lane_marker_hunt``)
     - 16,199
     - 1,845.8
     - 419
   * - ``u_tx_fifo`` (``async_fifo``, 20 entries)
     - 8,661
     - 1,279.5
     - 2,628
   * - ``u_aligner`` (``lane_aligner``)
     - 4,721
     - 540.5
     - 564
   * - ``u_rx_fifo`` (``async_fifo``, 8 entries)
     - 3,226
     - 501.3
     - 1,066
   * - ``u_rx_front`` (``lane_rx_front``)
     - 1,280
     - 214.6
     - 640
   * - ``u_tx_back`` (``lane_tx_back``)
     - 933
     - 114.2
     - 165
   * - ``u_tx_sequencer`` (``lane_tx_sequencer``)
     - 803
     - 112.7
     - 192
   * - ``u_rx_core`` (``lane_rx_core``)
     - 596
     - 84.0
     - 190
   * - ``u_regs`` (``lane_regs``)
     - 391
     - 49.5
     - 77
   * - ``u_rx_handshake``, ``u_tx_handshake`` (``reset_handshake``)
     - 108
     - 17.4
     - 36
   * - ``u_clocking`` (``lane_clocking``)
     - 48
     - 10.0
     - 21
   * - ``u_rehunt`` (``sync_2ff``)
     - 4
     - 0.7
     - 2
   * - total
     - 36,981
     - 4,771.0
     - 6,000

SLVT cells are 28.8% of the total. The hunt holds 3,155 cells of its own and four pattern
distance counters per offset (815 cells together), so each offset costs about 1,000 cells and
115 um2. The partition's size then follows ``HUNT_OFFSETS`` roughly as below, against the 24,000
cells of the plan.

.. list-table::
   :header-rows: 1
   :widths: 30 30 30

   * - ``HUNT_OFFSETS``
     - lane cells
     - lane cell area (um2)
   * - 16
     - 37,000
     - 4,770
   * - 24
     - 45,000
     - 5,690
   * - 32
     - 53,000
     - 6,610

The figures for 24 and 32 offsets are scaled from this run and were not synthesized.
