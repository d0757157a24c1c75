r68: the lane's timing model against its routed timing
=======================================================

The timing-model check (``scripts/check_timing_model.sh``) had failed on every routed lane since
r40 on clock-to-output alone: up to 4.62 ps earlier in the model than in the routed lane at SS on
r52's lane (83 of 1,816 arcs over the 2 ps tolerance at SS, 41 at TT, 21 at FF), with setup, hold
and latency exact. The pending list gave the cause as the output buffer's wire to the pin and the
pin's load, which the model was said to leave out.

Cause
-----

The model carries the output net as the pin's capacitance (2.4585 fF on ``lane_rx_data[52]``), and
a top that reads the model adds it to its load. The check read each clock-to-output table at the
4 fF port load alone, so it compared the model at 4 fF with a routed buffer that drives 6.46 fF.
From the routed lane at SS with its SPEF::

     1    6.459   28.644   39.500  315.486 ^ port_buffer_lane_rx_data_52/Y (BUFx4_ASAP7_75t_L)
                  29.108    1.975  317.461 ^ lane_rx_data[52] (out)

The model's table at 4 fF gives 312.84 ps (the check's 4.62 ps). The model instantiated in a small
netlist and timed in OpenSTA with 4 fF on the output reads 6.458 fF and 316.67 ps, 0.79 ps from
the routed 317.46 ps. What the model leaves out is the net's resistance, under 1 ps.

Fix
---

The check reads clock-to-output tables at the port load plus the pin's capacitance, as the top
does. The model and the flow are unchanged. The planted hold shift of the check's own faults
(``tests/cases/timing_model_bad``) moves to 3 ps, since at exactly the 2 ps tolerance it no
longer failed on the new lane (``shifted_hold: exit 0``).

.. list-table::
   :header-rows: 1

   * - lane, corner
     - before: worst clock-to-output, arcs over 2 ps
     - after
   * - r61's lane (r52's flow), SS
     - -4.62 ps, 83 of 1,816
     - -0.93 ps, 0
   * - r61's lane, TT
     - -3.32 ps, 41
     - -0.90 ps, 0
   * - r61's lane, FF
     - -2.57 ps, 21
     - -0.92 ps, 0
   * - r68's lane (clean build of af502f7), SS, TT, FF
     - not run with the old reading
     - 0.97, 0.92 and 0.92 ps, 0 arcs: PASS

``tests/cases/timing_model_bad/run.sh`` on r68's lane with the placed views written beside it: all
six planted faults fail the check and are named (missing, unparsed, fast_as_slow, shifted_hold,
scan_sdc, place_views).
