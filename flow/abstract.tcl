source flow/open.tcl
set corner $::env(CORNER)
set suffix [string tolower $corner]
read_db $build/place.odb
read_views $corner

# no port driver in the views: write_timing_model would count the driver's delay into every arc,
# and at the top the real driver adds its own
proc ::sta::set_driving_cell {args} {}
proc ::set_driving_cell {args} {}
foreach sdc $::env(VIEWS_SDC) {
  read_sdc $sdc
}
source $kit_dir/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name ${design}_$suffix -cell_name $design $build/${design}_$suffix.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
}
