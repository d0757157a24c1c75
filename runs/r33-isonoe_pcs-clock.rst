r33: top clock trees and routing, early pass
============================================

The clock stage ran on the r31 placement before the routed lane existed, in a scratch folder, with
the placed lane's views changed in one respect: the lane's core pin was given 2 fF and a latency of
206 to 224 ps (SS) and 122 to 143 ps (FF), the lane's own tree figures, in place of the unbuffered
282 fF and 0 to 393 ps. Those views time the lane's outputs without the lane's tree, so hold at the
lane's edges is meaningless here: the stage's hold repair found 6,074 endpoints (-184 ps, the worst
on ``u_lane7`` into an SRAM's ``wdata_in``) and stopped on the buffer limit:

::

   [INFO RSZ-0032] Inserted 13396 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The pass was repeated without hold repair, at the clock stage and at routing, and its hold figures
are not reported. The tree builder also stopped once on its dummy load cell with two corners loaded
(``CTS-0118``); the trees are now built without dummy loads.

Global routing
--------------

The first route after the trees overflowed (171 edges in one row over the SRAMs, capacity 6 against
7). Over the SRAMs M2 and M4 are obstructed, so M6 carries every horizontal route there, shared with
the trunk and the tree levels that the router holds to M6 and M7. Five to eight iterations each:

.. list-table::
   :header-rows: 1

   * - variant
     - overflow
   * - as built, adjustment 0.25
     - 171
   * - trunk without its non-default rule
     - 125
   * - clock nets not held to M6 and M7
     - 58
   * - leaf lifts removed
     - 187
   * - adjustment 0.15
     - 0
   * - adjustment 0.10
     - 0

The top's route adjustment is now 0.15 (r32 is the placement rerun that this caused). With it the
first global route had no overflow; the second one, after repair, needed 48 extra iterations and
then had none.

Clock figures at global-route parasitics
-----------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - trunk, eleven gate clock pins (ps)
     - 149.4 to 153.4
     - 92.2 to 98.8
   * - trunk spread (ps)
     - 4.0
     - 6.6
   * - lane registers, at the lane's own min and max (ps)
     - 449 to 473
     - 269 to 294
   * - check gate tree (ps)
     - 443 to 493
     - 283 to 335
   * - transmit gate tree (ps)
     - 436 to 569
     - 269 to 401
   * - deskew gate tree, registers and SRAMs (ps)
     - 408 to 770
     - 269 to 625
   * - always-on tree (ps)
     - 423 to 530
     - 264 to 374
   * - clock-gating check slack at the gate enables (ps)
     - 322 to 487
     - 543 to 630

The trunk meets both of its targets with margin. The trees do not yet meet the skew target: without
the SRAMs the core leaves span 408 to 569 ps (161 ps) at SS, against 100 ps, and the SRAMs, whose
leaf buffers in this pass stood beside the leaf buffer they copied and drove up to 80 um to the
macro, reach 770 ps, over the 600 ps insertion limit. The leveling was done on placement estimates
with M6 wires, while the leaf nets route low, on M2 to M4. The clock stage now puts each SRAM's
buffer at the macro instead; that version has not been routed.

Setup at global route (SS, after the route stage's repair) is -368 ps, on the far lanes' input pins
(``u_lane7/scan_in[10]``, ``u_lane6/scan_in[11]``, ``u_lane5..7/lane_tx_lpi``, ``lane_rehunt``,
``cfg_addr[*]``), which the placed lane views judge against the lane's clock without its tree. The
detailed route was started regardless, to have a routed top in this session; its first pass had
reached 45% after 22 minutes on four threads, with 2,079 markers, and it was stopped, since it
could not end before the session did. No extracted figure exists for this pass.
