set design pcs_lane
set macros {}
set blocks {}

# synthesis
set vt_list {LVT RVT SLVT}
set synth_period_ps 941

# floorplan
set core_utilization 0.58
set aspect_ratio 2.5
set pin_layer M5
set signal_layers M2-M5
set clock_layers M4-M5
set macro_halo 2.0
set row_halo 0

# thread count of every stage that make runs: placement and routing results depend on it, so it is
# fixed here and the lane repeats exactly whatever THREADS is (7 built r77 and r80)
set stage_threads {default 7}

# power grid, supply pins on the strap layer
set strap_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 1.35

# placement. Every output is buffered beside its pin: with the driver far from the pin, the timing
# model gave clock-to-output up to 46.7 ps early at SS (r40)
set place_density 0.66
set buffer_every_output 1
set timing_repair_margin 0
set image_resolution 0.12

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL

# hold repair after the tree and on global routes, with margin over sign-off's 8 ps uncertainty
# for the step from estimated to extracted parasitics
set hold_repair_margin 15
set hold_buffer_percent 30
set eco_hold_margin 5

# routing. At 0.25 the global route overflowed by one or two tracks in 21 cells at the receive
# pins' corner, where 128 input wires fan in among their hold buffers (r40)
set route_adjustment 0.20
