source flow/open.tcl
set corner $::env(CORNER)
set suffix [string tolower $corner]
set stage $::env(VIEWS_STAGE)

# early views from the placed database beside it, the hand-off views from the routed one
if {$stage eq "place"} {
  set views_dir $build/place_views
  file mkdir $views_dir
  read_db $build/place.odb
} else {
  set views_dir $build
  read_db $build/final.odb
  set ::clock_tree_built 1
}
read_views $corner

# one net on two pins would join two nets of the level above
set shared {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [llength [$net getBTerms]] > 1} {
    lappend shared [$net getName]
  }
}
if {[llength $shared] > 0} {
  utl::error FLW 1 "[llength $shared] nets reach more than one port, such as [lindex $shared 0]"
}

# no port driver in the views: write_timing_model would count the driver's delay into every arc,
# and at the top the real driver adds its own
proc ::sta::set_driving_cell {args} {}
proc ::set_driving_cell {args} {}
foreach sdc $::env(VIEWS_SDC) {
  read_sdc $sdc
}
source $kit_dir/setRC.tcl
if {$stage eq "place"} {
  estimate_parasitics -placement
} else {
  set_propagated_clock [all_clocks]
  read_spef $build/final_$suffix.spef
}
write_timing_model -library_name ${design}_$suffix -cell_name $design $views_dir/${design}_$suffix.lib

# the kit cells' slew limit on every pin of the view. The view's input constraints do not follow the
# input slew, and without a limit the top drove gate_rx_enable into lane 7 at 1,214 ps (r48, FF).
set model $views_dir/${design}_$suffix.lib
set channel [open $model]
set text [read $channel]
close $channel
if {![regsub {\n(\s*)slew_derate_from_library[^\n]*\n} $text "&\\1default_max_transition : 320;\n" text]} {
  utl::error FLW 12 "$model has no slew_derate_from_library line to place the slew limit after"
}
set channel [open $model w]
puts -nonewline $channel $text
close $channel

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
}
