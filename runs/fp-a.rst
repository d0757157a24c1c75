fp-a: top outline with narrow channels and no pin band
======================================================

The locked goal puts the top's die at most 85,000 um2, against 516.510 x 193.320 um (99,852 um2) in
r39. The goal cannot be met with the lanes in one row along the south edge and their SRAMs upright
beside them. The lane is 58.644 x 147.420 um, so the eight lanes alone take 469.152 um of width and
69,163 um2. An SRAM with its 2 um halo is 12.36 x 37.60 um, which a channel of at most 10 um cannot
hold, so every SRAM pair stands above its lane. The die is then at least 0.54 um (lane offset) plus
147.42 um (lane) plus 37.60 um (SRAM and halos) high, 185.76 um on the 0.54 um grid, and at least
469.152 um wide, which gives 87,150 um2 with no channel, no end margin and no room for pins. At that
width, 85,000 um2 leaves 181.18 um of height, or 33.22 um above the lanes, less than the SRAM alone.
By area alone the lanes (69,163 um2), the SRAMs with their halos (7,436 um2) and the top's 4,100 um2
of cells at the 52% starting utilization (7,885 um2) add up to 84,484 um2, so even a perfect packing
would leave 516 um2 for the lane offset row, the channels and the pin access.

This attempt took the smallest outline that the plan's rules allow:

- the lanes stand two rows (0.54 um) above the die edge, so that their rails keep the parity of the
  top's rows, and the row under each lane is cut (the r39 supply short);
- channels of 0.972 um between the lanes and 1.296 um at the ends, routing only, and the channel
  between lanes 3 and 4 at 5.724 um with rows for the middle gates and the north handshake pins;
- no pin band above the SRAMs. Each lane's 256 north pins sit above the logic column between its
  SRAM pair (about 620 M5 slots for 256 pins), where the port registers are placed;
- rows narrower than the strap pitch, or crossed by no M5 strap pair, are removed, so no rail is
  left without a strap.

The floorplan came out at 483.300 x 185.760 um (89,778 um2, 2.60:1). The first global route of the
placement stage stopped::

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (191, 298) usage=65535 limit=3300
   Error: place.tcl, 27 GRT-0228

The edge lies in lane 1's logic column at about y = 161 um, the middle of the north strip. Without
the band, the 256 port registers and their buffers of each lane share the logic column with the
deskew and syndrome logic, and the north pins, the lane's north pins and the SRAM pins all turn onto
the horizontal layers there. A global route of the scan-stage placement with the route stage's layer
adjustments (0.15, twice that on M2 and M3) had not removed its overflow after 35 extra iterations,
when its 25-minute limit stopped it; the same route of fp-b needed six iterations and two minutes.
The pin band comes back in fp-b and fp-c.

.. list-table::
   :header-rows: 1

   * - figure
     - r39
     - fp-a
   * - die, W x H
     - 516.510 x 193.320 um
     - 483.300 x 185.760 um
   * - die area, aspect
     - 99,852 um2, 2.67:1
     - 89,778 um2, 2.60:1
   * - top utilization (floorplan check, own cells over free core)
     - not run
     - 31.7% at global placement
   * - placed core WNS at SS (global-route parasitics)
     - -39.6 ps
     - not reached (GRT-0228)
   * - global-route overflow
     - not recorded
     - placement stage stopped (GRT-0228); route-stage adjustments not converged after 35 iterations

The floorplan check's utilization test fails in every outline that keeps the SRAMs upright above the
lanes, because the north strip holds far more free area than the top's cells fill. At global
placement the keep-out test also counts 1,018 cells whose centres lie within an SRAM halo, as it did
with the pin band (fp-b); detailed placement moves them out.
