r03 to r05: rows around the top's macros
========================================

These runs placed the top from the RTL of the working tree at the time (26,848 cells at
synthesis) on the lane's views from r02. The check_setup gate of the global placement stage was
bypassed for them, because the top's flow constraints leave 104 endpoints unconstrained (the
lanes' reset pins and the scan outputs that pass through the lanes); that gate is still open.

r03: detailed placement failed
------------------------------

``tapcell`` cut the rows 2 um around every macro, partitions included. The channels between
partitions (5.3 um) kept a row strip 1.3 um wide, and no row lay within 2 um of a partition's
north edge.

::

   [INFO DPL-0034] Detailed placement failed on the following 25 instances:
   [INFO DPL-0035]  u_wake_sequencer/g_sync\[2\].u_detect/stage1$_DFF_P_
   [INFO DPL-0035]  wire4571
   ...
   [ERROR DPL-0036] Detailed placement failed.

The failing cells were the first stages of the ``rxN_detect`` synchronizers, pulled toward their
south-edge pins, and repair_design's repeaters on those long wires, all over the partitions with
no row within the legalizer's reach. Fix: rows are cut at the partitions' edges only, and the
2 um SRAM halo became a placement blockage.

r04: cells outside the rows
---------------------------

::

   [WARNING DPL-0004] Placed in rows check failed (4060).
   [ERROR DPL-0033] detailed placement checks failed.

With rows up to the SRAM edges, the end caps stood inside the halo blockages, where the legalizer
has no sites. Fix: each SRAM gets an instance halo of 2 um as well, which ``tapcell`` honours when
it cuts the rows, so the rows and their end caps stop at the blockage.

r05: grid
---------

::

   [WARNING PDN-0178] Remaining channel (17.7120, 146.8710) - (51.0840, 147.9690) on M2 for nets: VDD
   [ERROR PDN-0179] Unable to repair all channels.

The row against a partition's north edge had rails that no M5 strap reached, since the top's
straps stop at the partition's obstruction. Fix: a 2 um halo on the partitions' north side only,
which the plan's 2 um gap below the SRAMs already holds.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - r03
     - after r05
   * - cells the legalizer could not place
     - 25
     - 0
   * - row strip in a channel
     - 1.3 um
     - 5.3 um
   * - end caps and taps
     - 14,928 and 870
     - 14,500 and 846
