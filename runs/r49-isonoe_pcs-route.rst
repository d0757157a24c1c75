r49: the top rebuilt with the lane-row straps, the trim stage and derated lane views
==================================================================================

r49 rebuilt the top from floorplan on commit 077578d, on r48's routed lane (its GDS, netlist and
parasitics, with the Liberty views written again with the slew limit), seven threads on CPUs 0 to
6. It was started twice: the first ECO stopped in setup repair on an incremental global-route
error, and the ECO and trim stages now size only for setup::

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

What changed against r48
------------------------

* Grid: a second set of 0.544 um M6 straps over the lane row (r47), and a 1.9 um north halo for
  the lane grid, which starts the core's M5 straps on the SRAMs' lowest supply bar.
* Lane views: the kit's 320 ps slew limit on every pin; the top's constraints derate their arcs by
  9% early and 7% late.
* ECO: the nets that the repair changes get placement estimates (r50), and setup repair sizes only.
* Trim stage after the ECO's full detailed route (r50).

Stages
------

.. list-table::
   :header-rows: 1

   * - point (flow extraction after detailed routes)
     - setup core
     - hold
     - slew misses
     - note
   * - global route, after repair
     - +0.4 ps
     - -4.1 ps
     -
     - overflow 0
   * - routed
     - -49.0 ps
     - -20.1 ps (TNS -1,207.5 ps)
     - 67
     - r48: -39.9 ps, -8.3 ps, 38
   * - ECO repair, its own view
     - +11.4 ps
     - +5.1 ps
     -
     - 51 slew buffers, 29 resized, 376 hold buffers
   * - after the ECO's full detailed route
     - -28.4 ps
     - -4.8 ps
     - 21
     - r48: -11.6 ps, -13.5 ps, 4
   * - trim repair, its own view
     - +10.3 ps
     - +5.1 ps
     -
     - 9 slew buffers, 6 resized, 113 hold buffers; 258 nets routed again
   * - after the trim's detailed route
     - -19.2 ps
     - +3.4 ps
     - 18
     - 0 markers

Stage times: clock 1,841 s, route 1,190 s, detailed route 2,804 s, ECO 83 s, its detailed route
3,453 s, trim 87 s and its detailed route about 35 minutes.

Sign-off
--------

The full sign-off run on r49's databases, with ``--record``, read:

.. list-table::
   :header-rows: 1

   * - check
     - r48 (release)
     - r49
   * - verdict
     - SIGNOFF FAIL
     - SIGNOFF FAIL (failed: routing, ir and drc on their stale pending rows and routing's markers)
   * - slack
     - setup -11.6 ps (2), hold -13.5 ps at FF (2)
     - setup -14.2 ps (3, scan_in[97] to u_lane6/scan_in[9]), hold passes
   * - ir
     - VSS 2.074%, VDD 1.831%
     - VSS 1.211%, VDD 1.167% (8.48 and 8.17 mV at u_lane7), passes
   * - drc
     - 2 markers M5.AUX.3
     - passes
   * - routing
     - passes
     - 14 M6 spacing markers at the trunk's wires
   * - clocks
     - slew 79.5 ps at TT on 8 pins, port skew 58.1 ps on 1
     - slew 91.5 ps at TT on 11 pins, port skew 49.0 ps on 5
   * - electrical
     - 4 pins at SS, 0.349 ns
     - 1 pin at SS (0.333 ns), 17 at FF (0.330 ns)
   * - sdc, goals, port buffers
     - open
     - open, unchanged

The own checks on r49: flat timing with the joined boundary nets passes hold at SS and FF in both
modes and reads func SS core setup -56.8 ps over 10 endpoints; core insertion 469.1 to 586.2 ps,
skew 117.1 ps against 100 (r48: 106.7 ps); trunk arrival 88.7 to 109.7 ps at SS, 21.0 ps apart
against 20 (r48: 1.7 ps), with the gates of lane pairs 2-3 and 6-7 and the middle three about 20 ps
late, not traced; all 112 chains shift.

The drop on VSS, 2.074% in r48, now passes: the lane-row straps took the figure under the limit as
r47 predicted. Hold passes at every corner, in sign-off and in the flat check with the joined
boundary nets (r48: -13.5 ps at FF). What is left of setup is a ``scan_in`` path in the
functional mode into lane 6. The trim stage's setup estimate was again optimistic: its placement
estimates of the nets it changes under-read the routed top's nets by about half (r50), so a repair
that read +10.3 ps routed at -19.2 ps in the flow. The 14 M6 spacing markers between the trunk's
wires and other nets are new. The trim's detailed route reported none, and r48's full reroute had
none; they were not traced.
