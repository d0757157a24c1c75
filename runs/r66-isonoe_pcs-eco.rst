r66: r62's ECO database routed again with the second trunk clearance (stopped)
=============================================================================

The bands of r64's clearance were left out within the table's spacing (0.072 um) of any trunk
shape, and a trunk via counted as a square as wide as the rule's wire. r64's sign-off run placed
its 62 remaining markers exactly there: between core_spine9_root_net and core_spine10_root_net,
which run two tracks apart around (147-160, 180.4) um with a clock net between them, where each
spine's band was cut at the other; beside the trunk's vias (core_trunk_lanes01_net and
lane_rx_data[997] at 31.0 um, 150.4 um, next to a via 12 nm off the wire's center line); and at
wire ends.

Commit d03841f bands every wide shape of a trunk net (wire, patch or via landing, with the vias at
their real metal), adds a band beyond each end along the track, and cuts a band only within the
layer's own spacing (0.032 um) of a trunk shape. On r63's trim database the router's check read 28
shorts with obstructions over (147-160, 179-182) um, none against a trunk net; 1,017 obstructions
beside 261 wide shapes (r64: 531).

r66 routed r62's ECO database (the same ``eco_global.odb`` as r64) with it, on 10 threads. The
violations by iteration: 16,379, 1,657, 1,020, 195, 98, 86, 83, 83 (r64: 16,065, 1,451, 903, 46,
9, 9, 1, 1, 0). At 83 after the eighth iteration, an hour in, the route was stopped: it was not
converging, and it could not have reached a sign-off run in the time left. Its violations were not
read (the router writes its report only at the end). The likely cause, which no run has tested: the bands
beyond the wire ends and the uncut bands between the spines close tracks that some nets need to
leave the strip, so the next attempt should add only the uncut bands between the spines and the
real via metal, and leave the end bands out. Commit 03813be takes the clearance back to r64's
bands, with which r65 was built.
