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

# power grid, supply pins on the strap layer
set strap_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 1.35

# placement
set place_density 0.66
set timing_repair_margin 0
set image_resolution 0.12
