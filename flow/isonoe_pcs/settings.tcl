set design isonoe_pcs
set macros {fakeregfile_128x64}
set blocks {pcs_lane}

# synthesis
set vt_list {LVT RVT SLVT}
set synth_period_ps 941

# thread count of each stage that make runs: placement and routing results depend on it, so it is
# fixed here and the top repeats exactly whatever THREADS is. The stages up to placement run beside
# the lane's routing on 7 threads, the clock tree and every later stage on 13, as r80 was built.
set stage_threads {default 13 floorplan 7 power 7 gpl 7 scan 7 place 7}

# floorplan, with the outline set by the lane row and the north strip
set core_utilization 0.52
set aspect_ratio {}
# the channels and the ends carry only routes, apart from the channel between lanes 3 and 4, which
# holds the middle gates and the neighbor's handshake pins. Lanes stand on a 0.432 um pitch, so a
# channel is whatever that leaves: with the r43 lane one site wider, 0.9 left 0.918 um channels, and
# the clock stage's global route had not converged after 15 minutes (r44); 1.35 keeps 1.350 um.
set channel 1.35
set middle_channel 5.4
set lane_end 1.0
set sram_gap 2.0
set macro_halo 2.0
set row_halo 0
# a band above the SRAMs for the north port registers; without one the global router stopped on the
# logic columns between the SRAM pairs, and at 4 um it needed twice the extra iterations of 8 um
set pin_band 8.0
set pin_layer {}
set north_layer M5
set west_layer M4
set signal_layers M2-M7
# the router holds only clock nets that drive no register to these layers: the trunk and the upper
# levels of the trees
set clock_layers M6-M7

# power grid: rails, M5 straps over the top's own rows and SRAMs, M6 and M7 across everything.
# At a 2.7 um M5 pitch every rail lies within 1.35 um of a strap of its net, even in the channel
# between lanes 3 and 4, where a 5.4 um pitch left one pair at the channel's edge. Widths are odd
# multiples of each layer's minimum, as the deck's W.3 rules ask. M7 stays at 10.8 um: at 5.4 um the
# clock stage's global route, which holds the upper tree levels to M6 and M7, did not converge (r41).
set strap_layer M5
set strap_width 0.216
set strap_spacing 0.072
set strap_pitch 2.7
set strap_offset 0.81
set mesh_width 0.288
set mesh_spacing 0.096
set mesh_pitch 5.4
# M6 straps over the lane row only, midway between the mesh straps. Sign-off takes each lane's
# current into its M5 pins at the height of the lane's center, so the drop at a lane is set by the
# M5 pin up to the next M6 strap and the M6 run to the next M7 strap (r44: VSS 2.08% at lane 7).
set lane_mesh_width 0.544
set top_width 0.544
set top_spacing 0.096
set top_pitch 10.8

# placement
set place_density 0.60
set timing_repair_margin 0
set image_resolution 0.4

# repair after the tree and on the routes
set hold_repair_margin 15
set hold_buffer_percent 30
# the ECO repairs on the extracted routes and routes every signal net again in detail from the
# guides: its r44 repair (2,782 hold buffers, incremental detailed route) stopped in the router's
# third iteration on a pin without an access point (DRT-1231 at a deskew register's SI), and r42's
# held a short between spine nets
# Wider margins did not cover what the ECO's estimates miss once routed: on r55 (5 and 10 ps) hold
# repaired to +5.0 ps came out at -11.5 ps and setup at -25.4 ps; on r59 (15 and 25 ps) the hold
# repair took 718 buffers instead of 189 and the routed top read hold -12.6 ps, core setup -36.9 ps
# and rx setup -70.2 ps (a lane's scan output into a new 154 um net at 314 ps of slew). The
# threshold-flavor trim left no setup or hold miss in the flow's timing on r55's ECO database (r60).
set eco_hold_margin 5
set eco_setup_margin 10
set eco_reroute all
set eco_repair 1
# the trim changes threshold flavors only, which keeps every cell's footprint, pins and wires: its
# routed trims did not converge (r54: DRT-1231 on an untouched SE pin, then 952 markers; r56: 200
# markers after a reroute from the guides)
set trim_repair 1
set trim_mode vt_swap
# over the SRAMs, whose obstructions take M2 and M4, the horizontal routes have M6 alone, shared with
# the trunk and the upper tree levels; at 0.25 that row overflowed after the clock trees, at 0.15 not
set route_adjustment 0.15
