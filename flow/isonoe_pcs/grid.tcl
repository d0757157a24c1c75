# rails and M5 straps feed the top's own rows; M6 and M7 straps run across the whole die, over the
# partitions too, and M7 carries the supply pins
define_pdn_grid -name core -voltage_domains Core -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset [expr {$mesh_pitch / 2}]
# over the lane row a second set of M6 straps lies midway between the mesh straps and stops below
# the lane tops, so the SRAM strip keeps its M6 tracks
set unit [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set lane_top 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $blocks} {
    set lane_top [expr {max($lane_top, [[$inst getBBox] yMax] / $unit)}]
  }
}
set core_bottom [expr {[[[ord::get_db_block] getCoreArea] yMin] / $unit}]
set lane_mesh_count [expr {int(($lane_top - $core_bottom - $mesh_pitch - 1.5 * $lane_mesh_width \
  - $mesh_spacing) / $mesh_pitch) + 1}]
add_pdn_stripe -grid core -layer M6 -width $lane_mesh_width -spacing $mesh_spacing \
  -pitch $mesh_pitch -offset $mesh_pitch -number_of_straps $lane_mesh_count
add_pdn_stripe -grid core -layer M7 -width $top_width -spacing $top_spacing -pitch $top_pitch \
  -offset [expr {$top_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $strap_layer]
add_pdn_connect -grid core -layers [list $strap_layer M6]

# the default M6 to M7 via arrays put cuts 34 nm apart where the rule deck wants 46
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# partitions: their M5 straps are their supply pins, met by the M6 straps above. The grid's north
# halo, under the 2 um placement halo, starts the core's M5 straps on the SRAMs' lowest supply bar:
# at 2 um one strap overlapped that bar by 40 nm, and the via there stuck 3 nm out of the strap's
# end (M5.AUX.3, r48).
define_pdn_grid -name lanes -voltage_domains Core -macro -cells pcs_lane \
  -halo [list 0 0 0 [expr {$sram_gap - 0.1}]]
add_pdn_connect -grid lanes -layers [list $strap_layer M6]

# SRAMs: the M5 straps cross their M4 supply bars
define_pdn_grid -name srams -voltage_domains Core -macro -cells fakeregfile_128x64 \
  -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid srams -layers [list M4 $strap_layer]
