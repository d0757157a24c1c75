r70: the trunk routed first in the global routes of the clock and route stages
==============================================================================

Cause
-----

The clock stage balances the trunk on a global route of the whole top, and the route stage routes
it again from nothing. Among the signal nets the router can take a trunk branch round the crowded
west half of the gate row, and which branch it takes changes with the placement (r68). A clean
build of main (commit 4f28d3d) up to the clock stage shows it again and worse: its clock stage
routed ``core_trunk_west_net`` with 681.8 um of guides for 120.1 um between its pins, added 13
trunk delay buffers and ended with the gates 80.3 ps apart, and its global routes ended with
congestion 16 times (GRT-0115).

How the global router treats wires and guides
---------------------------------------------

Probed on the lane's placed database (two threads, a few seconds a route):

- A net with any wire, complete or only a piece that reaches no pin, is left out of
  ``global_route``. It gets no route and no new guides, keeps the guides it had, and its wire
  takes capacity from the gcells it crosses as an obstruction does (a 136 um M7 wire took 239
  units of M7 capacity, one track in each gcell; a wall of wires sent another net round it).
- ``estimate_parasitics -global_routing`` gives such a net no wire parasitics (0 fF), and
  ``read_guides`` loads guides with "GRT-0008 The read_guides command does not allow parasitics
  estimation from the guides file". Guides loaded from a database for an incremental route give no
  parasitics either (the trunk read 88.7 to 90.4 ps, its arrival without wires).
- ``set_nets_to_route`` routes only the nets named, and the list stays for the session: every
  later ``global_route`` routes only them, and an incremental change on another net stopped the
  session (signal 11 in ``GlobalRouter::addDirtyNet``).
- ``-end_incremental`` routes new nets and nets whose route no longer reaches their pins. A pin
  disconnected and connected again, or a cell moved and moved back, gives "rerouting 0 nets".
  A net that the last full route left out is not routed even once its wire is gone, and the
  capacity that a destroyed wire took stays blocked until the next full route.
- With ``-infinite_cap`` an incremental route took a net along another L of equal length than the
  same net routed alone, so it cannot put a net back on a route reserved for it.

So the trunk cannot be held by wires written at the clock stage without another source of
parasitics, and a reservation cannot be handed back to it by increments. What works is the order:
the trunk's nets are routed alone by a full route in which every other net carries a stand-in wire
on M1, and then each of those nets is made again under its own name and routed by increments
around the trunk, whose routes the increment keeps. On the lane (36,000 nets, timing loaded) that
took 8 s to make the nets again and 7 s to route them, with no overflow and setup 0.9 ps from a
plain route.

The change (commit 3a042a1)
---------------------------

``flow/trunk_route.tcl`` routes the trunk rule's nets first in this way. The clock stage uses it for
its first global route and for each round of the trunk balancing, since a delay buffer changes a
trunk net, and the route stage for its global route. The increments below the trunk (leaf lifts,
tree matching, the test-mode chain, the route stage's repairs) stay as they were.

Runs
----

All on the placed database of main's clean build: the clock stage (two threads, about 8 minutes),
the route stage (seven threads, about 5 minutes) and its detailed route. The clean build's own clock
database went through main's route stage for the comparison. The stage reported::

   trunk routed first: 24 trunk nets, then 36320 nets around them
   trunk branches after 5 delay buffers (ps): lanes01 160.7 lanes23 160.9 lanes45 163.1 lanes67 163.2 regions 156.8
   trunk: latest 163.7 ps, spread 7.0 ps (global routes)

.. list-table::
   :header-rows: 1

   * - figure
     - main
     - r70
   * - clock stage: trunk branches after the delay buffers
     - 204.0 to 283.4 ps (13 buffers)
     - 156.8 to 163.2 ps (5 buffers)
   * - clock stage: trunk at the gates, latest and spread
     - 284.1 ps, 80.3 ps
     - 163.7 ps, 7.0 ps
   * - clock stage: leaf lift buffers, match target
     - 553, 534.6 ps
     - 539, 478.6 ps
   * - clock stage: trees after matching, earliest to latest sink
     - 504.6 to 588.2 ps
     - 443.2 to 514.3 ps
   * - clock stage: global routes with congestion
     - 16
     - 0
   * - route stage: trunk at the gates, global routes
     - 164.0 to 209.7 ps (45.7 ps apart)
     - 156.7 to 163.7 ps (7.0 ps apart)
   * - route stage: overflow after repair
     - 0
     - 0
   * - route stage after repair: core, rx, tx setup; hold
     - -45.3, -16.4, -20.9 ps; +2.9 ps
     - +1.4, -51.5, +24.3 ps; +0.4 ps
   * - route stage: core sinks at SS, global routes
     - 227.5 to 557.7 ps
     - 272.0 to 483.1 ps

Guide spans on all layers against the pins' half perimeter (um), from each stage's database:

.. list-table::
   :header-rows: 1

   * - net
     - half perimeter
     - clock stage, main
     - clock stage, r70
     - route stage, main
   * - ``core_trunk_west_net``
     - 120.1
     - 681.8
     - 140.8
     - 150.5
   * - ``core_trunk_east_net``
     - 119.7
     - 143.1
     - 136.8
     - 175.0
   * - ``core_trunk_root_net``
     - 287.2
     - 351.1
     - 308.9
     - 376.4
   * - ``core_spine10_root_net``
     - 244.5
     - 361.9
     - 262.2
     - 356.8

A second run of r70's clock stage on the same database, and a third on seven threads, wrote the
same ``clock.txt``, the same trunk guides and the same figures. For another placement the placed
top was made again from the same power grid with a global placement density of 0.57 in place of
0.60 (this experiment only), and both clock stages ran on it:

.. list-table::
   :header-rows: 1

   * - second placement, clock stage
     - main
     - r70
   * - trunk branches after the delay buffers
     - 176.9 to 191.0 ps (9 buffers)
     - 156.9 to 163.4 ps (5 buffers)
   * - trunk at the gates, latest and spread
     - 191.8 ps, 15.6 ps
     - 163.9 ps, 7.2 ps
   * - trees after matching, earliest to latest sink
     - 520.6 to 647.1 ps
     - 443.8 to 566.6 ps
   * - guides of ``core_trunk_west_net``, ``core_trunk_east_net``
     - 152.8 um, 149.3 um (31.3 um of it on M6 and M7)
     - 140.2 um, 136.8 um

Main's clock stage took about 20 minutes on this placement with seven threads (6 minutes on the
first), at least 11 of them in its first global route. The route stage's trunk guides are the clock stage's but for
one jog of ``core_spine9_root_net``, which stands 1.7 um further east (same length, the gates'
arrivals equal to 0.1 ps). Routed on ``cts.odb`` the jog comes out the same with two or seven
threads, without critical nets, after an earlier route in the session, with the stand-ins moved
to one corner, with the trunk rule made again and with the 4,750 cells that the stage adds after
its balancing taken out, so its cause was not found.

The route stage's detailed route (seven threads, 58 minutes) reached 0 violations at its seventh
iteration (13,774, 1,851, 1,224, 31, 6, 5, 5, 0). The trunk's wires follow its guides: each trunk and spine
net has within 4.3 um of its pins' half perimeter on M6 and M7, except ``core_trunk_lanes23_net``
and ``core_trunk_middle_net`` (47.0 and 46.2 um there for about 60 um), which end in 21 and 21 um
of M2 to M5 among the trunk buffers that stand together by lanes 2 and 3. ``scripts/trunk_arrival.tcl`` on the routed database with the stage's extraction::

   max arrival at ss: 193.7 ps
   spread at ss: 14.5 ps
   max arrival at ff: 133.5 ps
   spread at ff: 11.9 ps
   PASS trunk arrival

The routed route stage against r68's, the last clean build that reached it (another placement):

.. list-table::
   :header-rows: 1

   * - figure
     - r68
     - r70
   * - setup core, rx, tx
     - -93.8, -31.2, +30.7 ps
     - -33.6, -31.9, +20.8 ps
   * - hold
     - -78.9 ps
     - -6.4 ps
   * - slew misses
     - 62
     - 35
   * - core sinks at SS, extracted
     - 256.3 to 625.5 ps
     - 288.3 to 512.0 ps
   * - router markers
     - 0
     - 0

The ECO stage was then run on the routed database up to its global route (its extraction and
``flow/eco.tcl``, not its detailed route). Its tree matching, which stopped r68, found a target::

   routed: setup -33.6 ps, hold -6.4 ps, 35 slew and 0 capacitance misses, 0 ports without a buffer
   core trees: target 526.0 ps, 501.1 to 559.9 ps expected (58.8 ps)
   match buffers: 0 removed, 23 added

Its repair then added 34 electrical buffers, one partition-pin buffer and 8 hold buffers (r52's
ECO: 2,384; r54: 189), and its global route ended without congestion.

Open
----

The trunk's extracted spread (14.5 ps) is larger than r52's (8.4 ps) though within the 20 ps limit.
The rx setup at the route stage's repair (-51.5 ps) is worse than main's (-16.4 ps) on the same
placement, and routed it reads -31.9 ps (r68: -31.2 ps); that was not traced. The ECO's detailed
route, the trim, finish, views and sign-off were not run, so the routed result of
the ECO and every sign-off figure are unchecked. The spacing markers beside the trunk (the routing
row in ``signoff/pending``) were not worked on, and no sign-off drc ran to count them. The three
spines stand 6 um apart on this placement, but the trunk's branches, the middle branch and the
lane-pair nets still share the gate row.
