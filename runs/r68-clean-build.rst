r68: make signoff from a clean checkout of af502f7
==================================================

Commit af502f7 (the flow of r65, with the limits that count the lane-clock ports from the pin) was
cloned afresh, ``build/`` pointed at an empty folder, and one command was started at 02:04 UTC::

   make signoff THREADS=7 CPUS=0-6 JOBS=2

The lane
--------

The lane was built from synthesis to its views in 88 minutes (stage times in seconds: synth 40,
gpl 191, place 57, cts 101, route 1,797, ECO 98 with its route 1,862, trim 76 with its route 889,
finish, GDS and views 67, models 73). Its sign-off run ended::

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS pcs_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

with setup +9.2 ps, hold +8.5 ps, 19.04 mW and a routed wire length of 175,397.9 um (r52:
175,393 um), so the flow rebuilds the signed-off lane from nothing. Its own checks passed except
the timing model under the reading of that commit (79, 43 and 16 arcs over 2 ps at SS, TT and FF);
read at the port load plus the pin's capacitance (``runs/r68-pcs_lane-timing-model.rst``) the same
views pass at every corner. All 12 lane chains shift.

The top
-------

The top's stages up to global routing ran (synth 35 s, gpl 102 s, place 166 s, cts 909 s, route
614 s). Its first detailed route was killed by the kernel at 04:15, eleven minutes in, when memory
ran out::

   Out of memory: Killed process 12438 (openroad.bin) total-vm:14653228kB, anon-rss:13712116kB

An ECO-route experiment on the same machine (r69) had stopped on a crash and left a process holding
13 GB, and two router tests were running beside it. make then went on to the sign-off steps, which
failed on the top's missing final database. Of the top's checks only those that need no routed
database ran: the scan shift through all 112 chains (on the stitched database's netlist) and the
four-state simulation passed.

The top was then built again in the same checkout and build folder with
``make views THREADS=7 CPUS=0-6``, which reran it from its route stage, every earlier stage being
unchanged.
The rerun's detailed route converged (0 markers, 63 minutes beside another route) and the route
stage read setup -93.8 ps on core, hold -78.9 ps and 62 slew misses. The ECO then stopped at its
tree matching, as r57 had::

   routed: setup -93.8 ps, hold -78.9 ps, 62 slew and 0 capacitance misses, 0 ports without a buffer
   [ERROR FLW-0044] no target keeps every core tree within 590.0 ps

so the flow of af502f7 does not rebuild r65 from a clean checkout. r65 was built from r52's routed
top, whose clock stage ran on commit 4cfebe3 and which no clean build has made since.

Cause
-----

The clock stage's scripts are the same as at 4cfebe3 but for comments, and the top's earlier stages
changed only in comments and constraints, yet its trunk came out far later. The stage's own report
(``clock.txt``, global routes):

.. list-table::
   :header-rows: 1

   * - figure
     - r52's build
     - r68
   * - trunk branches after the delay buffers
     - 163.9 to 169.8 ps (5 buffers)
     - 203.7 to 242.2 ps (9 buffers)
   * - trunk at the gates, latest and spread
     - 170.4 ps, 7.0 ps
     - 242.8 ps, 39.2 ps
   * - leaf lift buffers
     - 400
     - 600
   * - core sinks, extracted at the route stage, SS
     - 302.0 to 578.8 ps
     - 256.3 to 625.5 ps

The branch balancing adds a trunk buffer ahead of an early branch each round while that brings it
nearer the latest. After its four rounds the region branch still reached its gates 38.5 ps before
the lane 0 and 1 branch, and every tree below the trunk started 40 to 70 ps later than in r52's
build. On the extracted routes the ECO's plan read the spine trees at up to 635.3 ps
(``core_spine8_tap1``), 647.9 ps (``core_spine8_tap2``) and 660.7 ps (``core_spine10_tap1``), each
with one match buffer of about 27 ps to give back, while the trees below the lane gates ended at
467.6 to 516.4 ps. No target then keeps every tree under 590 ps.

The placement differs from r52's (the lane's views are this build's, and a rebuild does not
repeat r52's placement exactly), and the trunk is routed globally among the signal nets at the clock
stage and again at the route stage, where a branch can be taken round a crowded stretch. The guides
show such detours (sum of guide spans per net, r52's build against r68, each from the stage's own
database):

.. list-table::
   :header-rows: 1

   * - net
     - clock stage, r52's build
     - clock stage, r68
     - route stage, r52's build
     - route stage, r68
   * - ``core_trunk_west_net``
     - 170.4 um
     - 322.1 um
     - 168.7 um
     - 163.6 um
   * - ``core_trunk_east_net``
     - 183.0 um
     - 275.9 um
     - 160.7 um
     - 229.1 um
   * - ``core_trunk_lanes67_net``
     - 74.1 um
     - 74.1 um
     - 78.7 um
     - 136.2 um
   * - ``core_trunk_root_net``
     - 349.4 um
     - 342.6 um
     - 359.1 um
     - 360.8 um

At the clock stage, where the trunk is balanced, the two main branches took detours of 152 um and
93 um, and at the route stage the east branch and a lane pair's branch took others. A trunk whose
wires the clock stage writes as fixed routes would not depend on either global route.

What was not run
----------------

The top's ECO, trim, finish and views, its sign-off run and its own checks on a routed database
(flat timing, insertion and skew, trunk arrival, idle power, port buffers, Gray bounds, scan inputs)
did not run on this build. The lane's results above stand.
