r67: r62's ECO database routed again with the third trunk clearance (stopped)
============================================================================

r66's bands (uncut between the spines, around wide via landings and patches, and beyond every wire
end) stalled its route at 83 violations. r67 kept from them only what r64's markers pointed at:
bands beside the wide wires alone, as in r64, but cut within the layer's own spacing (0.032 um) of a
trunk shape rather than the table's (0.072 um), and at the real metal of the trunk's vias rather
than squares as wide as the rule's wire (commit 2039cc9). 525 obstructions beside 261 wide wires
(r64: 531, of whose bands 181 were shortened; r67: 52).

r67 routed r62's ECO database (the ``eco_global.odb`` of r64 and r66) on 10 threads. The
violations by iteration: 16,138, 1,571, 1,041, 135, 71, 61, 58, 58 (r64: 16,065, 1,451, 903, 46,
9, 9, 1, 1, 0; r66: 83 after the eighth). It was stopped after the eighth iteration, 55 minutes in,
and the change taken back (commit 8ea0147). Its violations were not read (the router writes its
report only at the end).

What the three runs say: r64's cuts converge and leave 62 markers; both r66 and r67 keep bands
within the table's spacing of another trunk shape, and both stall at a few dozen violations. An
obstruction there lies within 0.072 um of a trunk shape, which the router can only clear by moving
the trunk itself, so a band that close is likely one the router cannot satisfy; no run has tested
this. The markers left on r64 and r65 are exactly such places (two spines two tracks apart, the
trunk's vias), so the clearance by obstructions cannot reach them, and what remains is the spacing
between the spines themselves, set by the clock stage's routing of the trunk.
