r59: the ECO with wider margins on r52's routed top
===================================================

r59 ran the ECO of commit a90ca69 on a copy of r52's routed top (ten threads), with the margins of
commit bc37f64: hold 15 ps and setup 25 ps instead of 5 and 10 ps. The margins were set from r55's
estimate errors (hold repaired to +5.0 ps came out at -11.5 ps routed, setup sized to +12.4 ps at
-25.4 ps). The ECO's detailed route and the threshold-flavor trim of that commit (with the port
guard of the next one) followed; r59 stopped after the trim, with no final database.

.. list-table::
   :header-rows: 1

   * - figure
     - r55 (5 and 10 ps)
     - r59 (15 and 25 ps)
   * - hold buffers inserted by the ECO
     - 189
     - 718
   * - ECO estimate: setup, hold
     - +12.4 ps, +5.0 ps
     - +25.6 ps, +15.0 ps
   * - routed after the ECO: core setup, rx setup, hold
     - -25.4 ps, -8.3 ps, -11.5 ps
     - -36.9 ps, -70.2 ps, -12.6 ps
   * - ECO detailed route markers
     - 0
     - 0
   * - after the trim (flow timing): core, rx, hold
     - (trim off)
     - +3.6 ps, -31.6 ps, +0.8 ps

What the trim left (its log)::

    trim: setup left at scan_out[104] -31.6 ps
    trim: setup left at scan_out[103] -25.6 ps

Both are lane 7's scan outputs to the west edge, timed in the functional mode at 30% of the rx7
period. On scan_out[104] (trim database, extracted at SS) the buffer that the ECO put beside the
lane pin drives a new 154 um net::

    partition_pin_buffer2/Y (BUFx12f_ASAP7_75t_SL)   33.2 fF   11.6 ps slew
    place3352/A                         314.0 ps slew   103.8 ps wire delay

and the three repeaters after it (BUFx3 and BUFx16f, all SLVT after the trim) stand 85 to 104 um
apart, so 225 ps of the path is wire. The same path read -8.3 ps on r55.

Cause: the wider margins did not reduce the routed misses. The hold repair put in 3.8 times as many
buffers, and the worst routed path runs through the new pin net above, which the ECO's placement
estimate put at least 25.6 ps inside its setup and the extracted route 70.2 ps outside. r59 did not
measure how much of that error the added hold buffers caused. The margins went back to 5 and 10 ps,
where the threshold-flavor trim closes what the ECO leaves (r60 and r61).
