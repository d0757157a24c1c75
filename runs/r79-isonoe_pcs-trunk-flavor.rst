r79: the trunk's branches evened out by flavor in the trim, on r75's ECO database
=================================================================================

r75's trunk came 6.5 ps apart out of the clock stage (global routes) and 24.5 ps apart on the
finish stage's parasitics at SS, against the specification's 20 ps. Read on r75's final database and
SPEF at SS, the root net reaches the east branch sooner than the west, and every later stage adds
to the gap::

   core_trunk_root/Y    out  31.1  wire 66.8 ps to core_trunk_west, 56.4 ps to core_trunk_east
   core_trunk_lanes01/Y out 207.7  (gate 0)
   core_trunk_lanes45/Y out 194.0  (gate 4)
   core_trunk_regions/Y out 207.3  (gate 9)

Since the trim's threshold-flavor swaps keep every footprint and wire, the trim now evens out the
branches first (commit 58798b9): a branch more than 4 ps short of the latest on the extracted routes
has its own trunk buffers, its last one first, take the RVT flavor while that leaves it no later
than the latest. The trial ran ``flow/trim.tcl`` of that commit on a copy of r75's ECO database and
its extracted parasitics, one thread::

   trunk branches before (ps): lanes01 212.1 lanes23 212.5 lanes45 197.3 lanes67 197.3 regions 219.9
   trunk branches after 6 flavor swaps (ps): lanes01 218.1 lanes23 218.7 lanes45 211.6 lanes67 211.6 regions 219.9

.. list-table::
   :header-rows: 1

   * - figure (flow's timing, SS and FF)
     - r75 trim
     - r79 trim
   * - trunk branches at SS
     - 197.3 to 219.9 ps
     - 211.6 to 219.9 ps
   * - setup core, rx
     - +2.2 ps, +4.5 ps
     - +2.1 ps, +4.5 ps
   * - worst hold
     - -7.7 ps
     - -3.0 ps (an SRAM write-data pin of deskew lane 2)
   * - port registers from the mean arrival, before and after the trim
     - 108.9 ps, 101.1 ps
     - 107.4 ps, 99.9 ps

The trial was not routed, finished or signed off; the trunk spread at FF and on the finish stage's
parasitics was not measured on it. The port-register skew comes from the late leaves of the clock
stage (see r78), which no flavor swap reaches.
