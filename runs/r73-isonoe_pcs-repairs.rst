r73: the top from the repaired RTL, with the trunk routed first
===============================================================

The top was built from the repaired RTL with the clock and route stages of r70, which route the
trunk's nets before the others, on r71's lane (``make views-isonoe_pcs THREADS=7 CPUS=0-6`` at
commit c06ae80). The run was a first look at the rebuild, beside the lane's sign-off and other
jobs, and it was stopped in its detailed route.

Clock stage
-----------

The stage took 2,893 s, against 909 s in r68, because each round of the trunk balancing routes the
whole top again with the trunk first (shared cores). It reported::

   trunk routed first: 19 trunk nets, then 36289 nets around them
   trunk branches after 5 delay buffers (ps): lanes01 162.8 lanes23 163.5 lanes45 164.3 lanes67 164.5 regions 159.4
   trunk: latest 165.1 ps, spread 5.8 ps (global routes)

.. list-table::
   :header-rows: 1

   * - figure, global routes at SS
     - r68 (main's flow, frozen RTL)
     - r70 (trunk first, frozen RTL)
     - r73 (trunk first, repaired RTL)
   * - trunk delay buffers, branches
     - 9, 203.7 to 242.2 ps
     - 5, 156.8 to 163.2 ps
     - 5, 159.4 to 164.5 ps
   * - trunk at the gates, latest and spread
     - 242.8 ps, 39.2 ps
     - 163.7 ps, 7.0 ps
     - 165.1 ps, 5.8 ps
   * - leaf lift buffers
     - 600
     - 539
     - 553
   * - tree matching target
     - none within 590 ps at the ECO (FLW-0044)
     - 478.6 ps
     - 473.9 ps

After the stage, core and rx setup were met on global routes (rx +10.1 ps, tx +73.3 ps), hold
+11.6 ps, 36,659 cells.

Route stage
-----------

The global route (trunk first) ended without overflow (``Total 4835281 853503 17.65% 0 / 0 / 0``,
564,459 um). After the stage's repairs on global routes: core -17.3 ps, rx -34.5 ps, tx +53.8 ps,
hold -2.4 ps, 37,010 cells and 5,415.0 um2. The detailed route went from 10,768 violations early
in its first iteration to 1,599 at its end and 1,378 at 80% of the third (the 2nd optimization
iteration), at about 55 minutes, where it was stopped to free the cores for the lane's sign-off and
CI before the session's end.

The detailed route was later run again from the route stage's global routes, alone on seven cores.
It converged in 3,277 s to one M2 spacing marker beside ``u_lane3`` (``region_reset_n[3]``). On the
routed and extracted top the ECO stage read core -53.6 ps, rx -41.9 ps and hold -13.6 ps (430.1 ps
total), and its tree matching found a target of 514.0 ps (491.7 to 547.0 ps expected). The ECO
repaired 16 setup endpoints and inserted 14 hold buffers, and its route was stopped at about ten
minutes, since the lane had meanwhile been rebuilt with the hunt repair (r74) and the top had to be
built again on it (r75).

Not run
-------

The rest of the ECO's route, the trim, finish, views and sign-off did not run on r73.
