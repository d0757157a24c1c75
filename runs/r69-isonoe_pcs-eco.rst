r69: the ECO route with the trunk held as special nets (stopped)
================================================================

Cause addressed
---------------

The 62 spacing markers of r64 and r65 lie where the obstruction bands of the trunk clearance had to
be cut at another trunk shape. A band stands 0.072 um, the LEF table's spacing (SPACINGTABLE of M6
and M7: 0.072 um beside a wire 0.033 um or wider), from a wide wire's edge. Where two trunk wires
run four tracks apart, as ``core_spine9_root_net`` and ``core_spine10_root_net`` do near
(147-170, 180.4) um, the middle track is legal under the rule's 0.064 um but not under the table's
0.072 um, and a band on it would stand 0.064 um from the other trunk wire. The other
markers lie at the ends of wide wires and beside their vias, where the bands were cut at the same
net's own shapes. The router keeps the table's spacing beside the grid's straps, which are special
wires, and the sign-off reads no marker beside them.

The change (commit 640363f)
---------------------------

During a detailed route that starts with the trunk routed, each trunk net was held as a special net
whose special wires copy every shape of its routed wire on every layer and at every via. Its routed
wire and its guides were set aside (the router checks a net's guides against its pins, and stopped
on DRT-0218 for every trunk net with them), and restored after the route. A check that the copies
reach every pin of their net on the pin's layer failed as planted when the vias were left out of
the copy (``core_clk reaches no shape of its pin core_trunk_root/A on M1``).

Runs
----

Each run routed r62's ECO database (commit a064922, as r64) on seven threads.

.. list-table::
   :header-rows: 1

   * - variant
     - violations at iterations 0, 1, 2, 3, last
     - end
   * - 24 trunk nets held, routed wires kept on them
     - 10,325, 1,830, 1,297, 61, 1 (M2, ``region_reset_n[3]`` at lane 3, from the fourth on)
     - ``double free or corruption (!prev)`` after the last iteration, before post-processing;
       no database
   * - the same with the routed wires detached during the route
     - the same figures
     - the same stop
   * - ``core_clk`` (on a die pin) left ordinary, 23 nets held
     - 10,128, 1,074, 565, 36, 0 at the seventh
     - the same stop, 53 minutes in

r64's route of the same database with the bands had 11,171 violations at its first iteration and
none at its ninth. The router converges with the copies, and so the trunk as fixed special wires
leaves the signal nets a legal route, but no routed database came out to be checked. A routed lane
with ten clock nets held the same way (three iterations) ended without the stop, and there the
router's write-back had taken the routed wire off each special net, which the detached variant
avoids. The stop on the top was not traced further. Commit 35fba51 takes the clearance back to
r64's bands, so the markers stand as in r65.

Also seen: the first crashed session did not exit after printing its stack trace and held 13 GB
until it was killed, which took the clean build of r68 into the kernel's out-of-memory kill.
