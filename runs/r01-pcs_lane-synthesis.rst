r01: first synthesis of the lane partition
==========================================

The lane was synthesized at commit 0b758c2 with ``HUNT_OFFSETS`` = 16. The per-unit count is in
the cell-count table beside this record: 36,981 cells, 4,771 um2 and 6,000 flops, against the
plan's 24,000 cells. The hunt takes 44% of the cells and the transmit FIFO 23%.

Synthesis time
--------------

Slang gives every instance a module of its own, so ABC ran once for each of the hunt's 64 pattern
distance counters and each of the 34 synchronizers. The log showed 116 ABC runs:

::

   Time spent: 81% 1x abc (169 sec), 4% 3x stat (10 sec), ...

Modules below the units whose RTLIL differs only in the numbers of generated names are now
merged before synthesis, which leaves four distance counter variants (one per pattern quarter)
and one synchronizer. Instance names in the netlist are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - before
     - after
   * - ABC runs
     - 116
     - 21
   * - ABC time
     - 169 s
     - 45 s
   * - synthesis wall time
     - 211 s
     - 69 s

The before figures come from an earlier RTL of the same lane (41,872 cells), so the cell counts
of the two runs are not compared here. ``make gpl-pcs_lane`` then takes about 6 minutes on 4
threads, of which global placement is 270 s.
