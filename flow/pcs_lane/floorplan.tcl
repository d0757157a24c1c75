# outline from the cell area after the scan swap, so the swap does not eat the margin
set area [cell_area]
set core [expr {$area / $core_utilization}]
set width [snap_up [expr {sqrt($core / $aspect_ratio)}] 0.054]
set core_height [snap_up [expr {$core / $width}] 0.54]

# one row of margin at the north and south edges keeps the outer rails and their vias inside the
# die, and leaves the edge pins clear of the straps
set margin 0.27
set height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] \
  -core_area [list 0 $margin $width [expr {$height - $margin}]]
source $kit_dir/openRoad/make_tracks.tcl
puts [format "die %.3f x %.3f um, core %.3f x %.3f um, cell area %.1f um2, utilization %.1f%%" \
  $width $height $width $core_height $area [expr {100 * $area / ($width * $core_height)}]]

# serdes pins on the south edge, receive in the west half and transmit in the east half
set straps [strap_intervals $width $strap_offset $strap_width $strap_spacing $strap_pitch]
set middle [expr {$width / 2}]
set receive [ports_in_order {rx_clk rx_rst_n rx_data*}]
set transmit [ports_in_order {tx_data* tx_quiet tx_rst_n tx_clk}]
place_pins_on_slots $receive [track_slots $pin_layer 0.5 [expr {$middle - 0.25}] $straps] \
  $pin_layer 0
place_pins_on_slots $transmit [track_slots $pin_layer [expr {$middle + 0.25}] [expr {$width - 0.5}] $straps] \
  $pin_layer 0

# north edge: configuration, gates and receive words west of the core clock, which sits at the
# middle, and transmit words east of it
set north_west [ports_in_order {
  scan_mode scan_en scan_in* scan_out* cfg_* gate_* lane_rx_reset lane_tx_reset lane_rehunt lane_fast_hunt lane_rst_n
  lane_rx_valid lane_rx_marker lane_rx_type* lane_rx_count* lane_rx_locked lane_rx_data*
}]
set north_east [ports_in_order {
  lane_tx_data* lane_tx_valid lane_tx_ready lane_tx_start lane_tx_own lane_tx_lpi lane_tx_refresh lane_tx_quiet
}]
set placed [concat $receive $transmit $north_west core_clk $north_east]
foreach name [ports_in_order *] {
  if {$name ni $placed} {
    utl::error FLW 3 "port $name has no edge"
  }
}
set clock_slot [lindex [track_slots $pin_layer [expr {$middle - 0.5}] [expr {$middle + 0.5}] $straps] 0]
place_pins_on_slots core_clk [list $clock_slot] $pin_layer $height
place_pins_on_slots $north_west [track_slots $pin_layer 0.5 [expr {$clock_slot - 0.25}] $straps] \
  $pin_layer $height
place_pins_on_slots $north_east [track_slots $pin_layer [expr {$clock_slot + 0.25}] [expr {$width - 0.5}] $straps] \
  $pin_layer $height

# root gates of the lane clocks on the first row just inside their clock pins, so the unbuffered
# pin net stays short; they drive the trunk of their tree, so they are sized up from the RTL's x1
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set block [ord::get_db_block]
set first_row [lindex [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} \
  [$block getRows]] 0]
set site [[$first_row getSite] getWidth]
foreach port {rx_clk tx_clk} {
  set pin_box [[$block findBTerm $port] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set gate [$iterm getInst]
    if {![regexp {^ICGx1_ASAP7_75t_} [[$gate getMaster] getName]]} {
      continue
    }
    $gate swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_[vt_tag [lindex $vt_list 0]]]
    set width [[$gate getMaster] getWidth]
    set x [expr {min(max($pin_x - $width / 2, $unit), [[$block getDieArea] xMax] - $width - $unit)}]
    $gate setOrient [$first_row getOrient]
    $gate setLocation [expr {round(double($x) / $site) * $site}] [[$first_row getBBox] yMin]
    $gate setPlacementStatus FIRM
    puts "[$gate getName] at [expr {double($x) / $unit}] um, first row"
  }
}
