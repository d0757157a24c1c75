set db [ord::get_db]
set block [ord::get_db_block]
set unit [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

# partitions by the die port feeding their receive clock, lane 0 first
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "pcs_lane"} {
    continue
  }
  set clock_port [lindex [[[$inst findITerm rx_clk] getNet] getBTerms] 0]
  regexp {^rx([0-9]+)_clk$} [$clock_port getName] -> lane
  lappend lanes [list $lane $inst]
}
set lanes [lsort -integer -index 0 $lanes]

# SRAM pairs by the partition whose words their deskew unit takes in
set pairs {}
foreach {lane inst} [concat {*}$lanes] {
  set loads {}
  foreach iterm [[[$inst findITerm {lane_rx_data[0]}] getNet] getITerms] {
    lappend loads [[$iterm getInst] getName]
  }
  foreach sram [$block getInsts] {
    if {[[$sram getMaster] getName] ne "fakeregfile_128x64"} {
      continue
    }
    set unit_path [join [lrange [split [$sram getName] /] 0 end-2] /]
    foreach load $loads {
      if {[string first $unit_path/ $load] == 0} {
        dict lappend pairs $lane $sram
        break
      }
    }
  }
}

# outline: the lane row with its channels along the south edge, the north strip above it.
# Partitions and SRAMs go on a 0.432 um grid in x, common to the sites and the M5 tracks, and SRAMs
# on the M4 track pitch in y, so that their pins lie on tracks.
set lane_master [$db findMaster pcs_lane]
set sram_master [$db findMaster fakeregfile_128x64]
set lane_width [expr {[$lane_master getWidth] / $unit}]
set lane_height [expr {[$lane_master getHeight] / $unit}]
set sram_width [expr {[$sram_master getWidth] / $unit}]
set sram_height [expr {[$sram_master getHeight] / $unit}]
set first_lane [snap_up $lane_end 0.432]
set lane_x {}
set x $first_lane
foreach {lane inst} [concat {*}$lanes] {
  dict set lane_x $lane $x
  set gap [expr {$lane == 3 ? $middle_channel : $channel}]
  set x [expr {$x + [snap_up [expr {$lane_width + $gap}] 0.432]}]
}
set width [expr {[dict get $lane_x 7] + $lane_width + $first_lane}]

# the lanes stand two rows above the die edge, so the rails of their own rows continue those of
# the top's rows. The row between the core's lower edge and a lane is cut, and a short M5 wire
# crosses it from each SerDes die pin to the lane pin above.
set margin 0.27
set row_height 0.27
set lane_y [expr {2 * $row_height}]
set lane_top [expr {$lane_y + $lane_height}]
set sram_y [snap_up [expr {$lane_top + $sram_gap}] 0.048]
set height [snap_up [expr {$sram_y + $sram_height + $macro_halo + $pin_band}] 0.54]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] \
  -core_area [list 0 $margin $width [expr {$height - $margin}]]
source $kit_dir/openRoad/make_tracks.tcl

# partitions along the south edge; each lane's SRAM pair upright above
# it with the pins facing the logic column between them, the west one (low word) mirrored
foreach {lane inst} [concat {*}$lanes] {
  set x [dict get $lane_x $lane]
  $inst setOrient R0
  $inst setLocation [expr {round($x * $unit)}] [expr {round($lane_y * $unit)}]
  foreach sram [dict get $pairs $lane] {
    if {[string match *low* [$sram getName]]} {
      set sram_x [snap_up [expr {$x + $macro_halo}] 0.432]
      set orientation MY
      dict set column_west $lane [expr {$sram_x + $sram_width + $macro_halo}]
    } else {
      set sram_x [expr {[snap_up [expr {$x + $lane_width - $macro_halo - $sram_width}] 0.432] - 0.432}]
      set orientation R0
      dict set column_east $lane [expr {$sram_x - $macro_halo}]
    }
    place_macro -macro_name [$sram getName] -location [list $sram_x $sram_y] -orientation $orientation -exact
  }
}

# SRAM halos: an instance halo, so the rows stop 2 um short of the macro, and a placement blockage
# over the same ring for global placement. A partition's halo takes the row below it and 2 um on its
# north side, where a row against its edge leaves rails that no strap reaches.
set reach [expr {round($macro_halo * $unit)}]
set row_reach [expr {round($row_height * $unit)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  $inst setPlacementStatus FIRM
  if {[[$inst getMaster] getName] eq "pcs_lane"} {
    odb::dbBox_create $inst 0 $row_reach 0 $reach
  } else {
    odb::dbBox_create $inst $reach $reach $reach $reach
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]
  }
}

# rows are cut around the macros and their halos before any cell is fixed, since a row that holds a
# fixed cell is left whole. A piece of row narrower than the strap pitch, or one that no M5 strap
# pair crosses, goes too: the narrow channels, the ends and the gaps between neighboring SRAMs would
# otherwise hold rails without a strap or room for hardly a cell between their end caps.
cut_rows -halo_width_x 0 -halo_width_y 0
set straps [strap_intervals $width $strap_offset $strap_width $strap_spacing $strap_pitch]
foreach row [$block getRows] {
  set box [$row getBBox]
  set fed 0
  foreach {from to} $straps {
    if {$from * $unit >= [$box xMin] && $to * $unit <= [$box xMax]} {
      set fed 1
    }
  }
  if {!$fed || [$box dx] < $strap_pitch * $unit} {
    odb::dbRow_destroy $row
  }
}

# regional gates, each on the first row at or above the point given: the gate that clocks a
# partition just north of that partition's clock pin, the deskew, check and transmit gates one above
# the other in the channel between lanes 3 and 4, and each enable flop west of its gate
proc place_fixed {inst x y} {
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  set target ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= round($y * $unit) && [$box xMin] <= round($x * $unit) && [$box xMax] > round($x * $unit)
        && ($target eq "" || [$box yMin] < [[$target getBBox] yMin])} {
      set target $row
    }
  }
  set site [[$target getSite] getWidth]
  $inst setOrient [$target getOrient]
  $inst setLocation [expr {round($x * $unit / $site) * $site}] [[$target getBBox] yMin]
  $inst setPlacementStatus FIRM
}
set middle_gates 0
foreach icg [$block getInsts] {
  if {![string match ICG* [[$icg getMaster] getName]] || ![string match u_core_trunk/* [$icg getName]]} {
    continue
  }
  set x ""
  foreach iterm [[[$icg findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "pcs_lane"} {
      lassign [[$iterm getInst] getOrigin] origin_x origin_y
      set box [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
      set x [expr {($origin_x + ([$box xMin] + [$box xMax]) / 2) / $unit}]
      set y [expr {$lane_top + $macro_halo}]
    }
  }
  if {$x eq ""} {
    set x [expr {[dict get $lane_x 3] + $lane_width + 2.0}]
    set y [expr {$lane_top + $macro_halo + 6.0 + 6.0 * [incr middle_gates]}]
  }
  place_fixed $icg $x $y
  foreach iterm [[[$icg findITerm ENA] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      place_fixed [$iterm getInst] [expr {$x - 1.5}] $y
    }
  }
}

set own_area [cell_area]
set free_area [expr {$width * ($height - 2 * $margin)}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set halo [expr {[$master getName] eq "fakeregfile_128x64" ? $macro_halo : 0}]
    set free_area [expr {$free_area - ([$master getWidth] / $unit + 2 * $halo) * ([$master getHeight] / $unit + 2 * $halo)}]
  }
}
puts [format "die %.3f x %.3f um = %.0f um2 (%.2f:1), channels %.3f and %.3f um, own cell area %.1f um2, %.1f%% of the free core" \
  $width $height [expr {$width * $height}] [expr {$width / $height}] \
  [expr {[dict get $lane_x 1] - [dict get $lane_x 0] - $lane_width}] \
  [expr {[dict get $lane_x 4] - [dict get $lane_x 3] - $lane_width}] $own_area [expr {100 * $own_area / $free_area}]]

# south edge: each die pin straight below the partition pin that it feeds
foreach {lane inst} [concat {*}$lanes] {
  lassign [$inst getOrigin] origin_x origin_y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] == 0 || ![regexp {^(rx|tx)_} [[$iterm getMTerm] getName]]} {
      continue
    }
    set box [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set x [expr {($origin_x + ([$box xMin] + [$box xMax]) / 2) / $unit}]
    place_pins_on_slots [[lindex [$net getBTerms] 0] getName] [list $x] [[$box getTechLayer] getName] 0
  }
  if {$lane == 0} {
    set detect_x [expr {$first_lane / 2}]
  } else {
    set detect_x [expr {([dict get $lane_x [expr {$lane - 1}]] + $lane_width + [dict get $lane_x $lane]) / 2}]
  }
  set slot [lindex [track_slots $north_layer [expr {$detect_x - 0.3}] [expr {$detect_x + 0.3}] {}] 0]
  place_pins_on_slots rx${lane}_detect [list $slot] $north_layer 0
}

# north edge: each lane's 128 receive and 128 transmit bits above the logic column between its
# SRAM pair, where their registers sit, the core clock at the middle with the rest of the neighbor's
# handshake beside it in the channel between lanes 3 and 4
foreach {lane inst} [concat {*}$lanes] {
  set low [expr {128 * $lane}]
  set bits {}
  foreach bus {fec_rx_data fec_tx_data} {
    for {set bit $low} {$bit < $low + 128} {incr bit} {
      lappend bits "$bus\[$bit\]"
    }
  }
  set slots [track_slots $north_layer [expr {[dict get $column_west $lane] + 0.5}] \
    [expr {[dict get $column_east $lane] - 0.5}] $straps]
  place_pins_on_slots $bits $slots $north_layer $height
}
set middle [expr {$width / 2}]
set clock_slot [lindex [track_slots $north_layer [expr {$middle - 0.5}] [expr {$middle + 0.5}] $straps] 0]
place_pins_on_slots core_clk [list $clock_slot] $north_layer $height
set channel_west [expr {[dict get $lane_x 3] + $lane_width + 0.5}]
set channel_east [expr {[dict get $lane_x 4] - 0.5}]
place_pins_on_slots [ports_in_order {core_rst_n fec_rx_valid fec_rx_start fec_rx_lpi}] \
  [track_slots $north_layer $channel_west [expr {$clock_slot - 0.2}] $straps] $north_layer $height
place_pins_on_slots [ports_in_order {fec_tx_valid fec_tx_start fec_tx_ready fec_tx_lpi}] \
  [track_slots $north_layer [expr {$clock_slot + 0.2}] $channel_east $straps] $north_layer $height

# west edge, level with the north strip, south to north: scan, then the register port
set west [ports_in_order {test_mode scan_en scan_in* scan_out* mgmt_clk mgmt_rst_n reg_*}]
place_pins_on_slots $west [track_slots $west_layer [expr {$lane_top + $macro_halo}] [expr {$height - 1.0}] {}] \
  $west_layer 0

foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    utl::error FLW 3 "port [$bterm getName] has no edge"
  }
}
