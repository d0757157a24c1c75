Port budgets on the lane clocks at the top
==========================================

At the top the lanes are hardened blocks, so ``rx0`` to ``rx7`` and ``tx0`` to ``tx7`` reach no
register of the top itself. The SerDes ports and the ports of the lanes' rx and tx scan chains
(16 + 12N to 21 + 12N) go straight to a lane pin. Their budgets count from the lane clock at the die
pin, as Isonoe-PCS integration states in section "Port timing".

Sign-off reading in scan shift
------------------------------

Both top SDCs took every port reference from ``at_mean_arrival``. It leaves hardened blocks out, so
for a lane clock it finds no register and returns ``-clock rxN`` alone, and the budgets were written
from the die pin. The sign-off's sdc check counts a budget from the mean clock arrival at the
registers unless the configuration reads it against the pin (``signoff help timing``), and the full
run on r39 read the scan-shift budgets 0.515 ns off at SS::

   in scan_shift the SerDes inputs read [-0.515, 2.485] ns and five scan outputs [0.515, 3.515] ns
   against the mean clock arrival at SS (min at most 0, max at least 3)

The 0.515 ns is not the lanes' receive tree, which the lane's routed timing view of r40 puts at
210 to 287 ps at SS (``min_clock_tree_path`` and ``max_clock_tree_path`` of ``rx_clk``). The r39
report was not kept, so where the check finds that mean is not known. It is of the size of the
top's core insertion.

The sign-off's setting for pin timing is ``against = "pin"`` on the port entries. Set in the top's
own configuration, the lock check refuses it (early run on the synthesized top)::

   FAIL  lock         2 of 3 items passed, 0 s
         fail against: 1 files that are not locked set timing.port.against, which moves the locked budgets: signoff/isonoe_pcs.toml

The setting therefore belongs to the locked limits, for ``rx*_data*``, ``tx*_data*``, ``tx*_quiet``
and the lanes' rx and tx chain ports in both modes, and the configuration is unchanged. The SDC
cannot stand in for it. An input written 3.0 ns plus that mean past the pin would read right, but
an output would need a minimum of minus that mean, a hold demand that the tester does not make and
that one typed value cannot hold at both SS and FF. The lane-latency offsets used
before were refused by the sign-off, which in an early run takes port delays as written.

The SDCs now write these ports with ``-clock`` alone and call ``at_mean_arrival`` for ``core`` and
``mgmt`` only. A pin reading then no longer rests on what ``at_mean_arrival`` finds, which matters
because a pin budget that carries its reference pin fails the whole run (``signoff help early``).
Nothing changes in the top's own sessions. After each mode is read on the synthesized top in
OpenROAD with the lane's placed view, ``write_sdc`` gives files identical to those of the previous
SDCs.

Flat timing
-----------

The flat session links the lanes' netlists, so ``at_mean_arrival`` saw the lanes' registers and
referenced every lane-clock port to one of them. On the synthesized netlists the reference for
``rx0_data`` was ``u_lane0/u_aligner/aligned[0]$_DFF_P_/CLK``, and on the routed tops of r37 and
r39 the receive inputs were read 221.2 ps late at SS against the lane, which times ``rx_data`` from
its own ``rx_clk`` pin. With ``-clock`` alone in the SDC the flat session reads them from the die
pin, as the lane and the top do. The transmit outputs, the lanes' chain ports and the lane-clock
delays on ``test_mode`` follow, so a transmit output now has the die's 718.6 ps of the lane period,
as in the top's own sign-off, where it had the lane's transmit tree on top of that.

The flat scripts no longer load the lane's timing view or replace a lane clock pin given as
``-reference_pin``. Both served the lane-latency references that the top SDC dropped earlier.

.. list-table::
   :header-rows: 1

   * - reading
     - before
     - after
   * - sign-off sdc, scan_shift at SS (r39)
     - SerDes inputs [-0.515, 2.485] ns, five scan outputs [0.515, 3.515] ns
     - unchanged until the locked limits read these ports against the pin
   * - top constraints as OpenROAD writes them, both modes
     - reference
     - identical
   * - early sign-off on the synthesized top (lock, exceptions, constrained, sdc)
     - pass
     - pass
   * - flat, ``rx0_data`` input delay counts from
     - ``u_lane0/u_aligner/aligned[0]$_DFF_P_/CLK``
     - ``rx0`` at the die pin
   * - flat, ``tx0_data`` setup required time, func at SS, synthesized netlists
     - 1,349.9 ps
     - 718.6 ps
   * - flat, planted core uncertainty, func at SS, synthesized netlists
     - not run
     - fails, core setup WNS -9,715.1 ps moves to -10,286.9 ps

Not checked
-----------

No routed top exists, so neither the sign-off's sdc item nor any flat figure was measured after the
change. The flat runs above used synthesized netlists without trees or parasitics, whose slacks
mean nothing, and such a run fails on its missing parasitics alone. The two planted parasitics
cases need the routed files and were not run. The r39 sign-off report was not kept, so it is not
known which five scan outputs failed, nor why the functional mode passed with SerDes references
written the same way. The flat transmit outputs may show misses that the lane-referenced reading
hid.

The lane's own configuration counts ``tx_data`` and ``tx_quiet`` from the mean arrival at its
transmit registers (480 ps), while the top times them from the die pin (450 ps). A lane can then
pass with up to its transmit tree of delay that the top does not have, the case of the design
review's DR-9 on the transmit side.

Limits read from the pin
------------------------

The locked limits now read the SerDes ports and the lanes' rx and tx chain ports against the pin
in both modes (``against = "pin"``), with the budgets unchanged. The SDCs were left as they were.
The sdc check alone on r65's routed top, with those limits (commit af502f7)::

   signoff run signoff/isonoe_pcs.toml --only sdc --out ...
   FAIL  sdc          39 of 40 items passed, 959 s
         fail pending/*: nothing fails under the pending row isonoe_pcs:sdc: remove the row

Every other item passed, ``input_delay`` and ``output_delay`` of both modes at three corners
among them, so the pending row was removed. The full sign-off run of the next clean build is the
first full run with these limits.
