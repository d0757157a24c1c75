# rails and M5 straps feed the top's own rows; M6 and M7 straps run across the whole die, over the
# partitions too, and M7 carries the supply pins
define_pdn_grid -name core -voltage_domains Core -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset [expr {$mesh_pitch / 2}]
add_pdn_stripe -grid core -layer M7 -width $top_width -spacing $top_spacing -pitch $top_pitch \
  -offset [expr {$top_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $strap_layer]
add_pdn_connect -grid core -layers [list $strap_layer M6]

# the default M6 to M7 via arrays put cuts 34 nm apart where the rule deck wants 46
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# partitions: their M5 straps are their supply pins, met by the M6 straps above
define_pdn_grid -name lanes -voltage_domains Core -macro -cells pcs_lane
add_pdn_connect -grid lanes -layers [list $strap_layer M6]

# SRAMs: the M5 straps cross their M4 supply bars
define_pdn_grid -name srams -voltage_domains Core -macro -cells fakeregfile_128x64 \
  -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid srams -layers [list M4 $strap_layer]
