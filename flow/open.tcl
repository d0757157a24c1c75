source flow/kit.tcl
set level $::env(LEVEL)
source flow/$level/settings.tcl
set build $::env(BUILD_DIR)
# a stage run by make takes the thread count that the level's settings give it (placement and
# routing results depend on it, so a build repeats exactly on any machine); other runs take THREADS
if {[info exists ::env(STAGE)] && [info exists stage_threads]} {
  set_thread_count [expr {[dict exists $stage_threads $::env(STAGE)] ?
    [dict get $stage_threads $::env(STAGE)] : [dict get $stage_threads default]}]
} else {
  set_thread_count $::env(THREADS)
}

# liberty of one corner, or of several as named analysis corners (lower case)
proc read_views {corners} {
  global vt_list macros blocks
  source $::kit_dir/liberty_suppressions.tcl
  set ::corners [string tolower $corners]
  set several [expr {[llength $corners] > 1}]
  if {$several} {
    define_corners {*}[string tolower $corners]
  }
  foreach corner $corners {
    set files {}
    foreach vt $vt_list {
      lappend files {*}[kit_libs $vt $corner]
    }
    foreach macro $macros {
      lappend files [macro_lib $macro]
    }
    foreach block $blocks {
      lappend files [block_lib $block $corner]
    }
    foreach file $files {
      if {$several} {
        read_liberty -corner [string tolower $corner] $file
      } else {
        read_liberty $file
      }
    }
  }
}

proc read_physical {} {
  global vt_list macros blocks
  foreach lef [kit_lefs $vt_list] {
    read_lef $lef
  }
  foreach macro $macros {
    read_lef [macro_lef $macro]
  }
  foreach block $blocks {
    read_lef [block_lef $block]
  }
}

# a constraint that matches nothing stops the run, as does an unconstrained endpoint later
proc read_constraints {} {
  utl::teeStringBegin
  foreach sdc $::env(SDC) {
    read_sdc $sdc
  }
  set messages [utl::teeStringEnd]
  set misses [regexp -all -inline -line {^.*(?:not found|no valid objects).*$} $messages]
  if {[llength $misses] > 0} {
    utl::error FLW 1 "constraints name objects that do not exist:\n[join $misses \n]"
  }
}

# a database with its views and constraints; from the clock tree on, the port budgets count from
# the built tree (the constraints measure its mean arrival) and every clock is propagated
proc load_stage {stage corners} {
  global build signal_layers clock_layers
  read_db $build/$stage.odb
  read_views $corners
  if {$stage in {cts route eco final}} {
    set ::clock_tree_built 1
  }
  read_constraints
  source $::kit_dir/setRC.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DHL* DLL*}
}

proc cell_area {} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE"} {
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
  }
  return [expr {$area / pow([[ord::get_db_tech] getDbUnitsPerMicron], 2)}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# ports whose names match the patterns, in pattern order, bus bits ascending
proc ports_in_order {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    lappend names [$bterm getName]
  }
  set ordered {}
  foreach pattern $patterns {
    foreach name [lsort -dictionary $names] {
      if {[string match $pattern $name] && $name ni $ordered} {
        lappend ordered $name
      }
    }
  }
  return $ordered
}

# routing tracks of a layer between two coordinates, clear of the given intervals
proc track_slots {layer low high blocked} {
  set block [ord::get_db_block]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  if {[$tech_layer getDirection] eq "VERTICAL"} {
    set positions [$grid getGridX]
  } else {
    set positions [$grid getGridY]
  }
  set slots {}
  foreach position $positions {
    set coordinate [expr {double($position) / $unit}]
    if {$coordinate < $low || $coordinate > $high} {
      continue
    }
    set free 1
    foreach {from to} $blocked {
      if {$coordinate >= $from && $coordinate <= $to} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend slots $coordinate
    }
  }
  return $slots
}

# intervals covered by a strap pair (power and ground) and their spacing, along an edge
proc strap_intervals {length offset width spacing pitch} {
  set clearance 0.05
  set intervals {}
  for {set start $offset} {$start < $length} {set start [expr {$start + $pitch}]} {
    lappend intervals [expr {$start - $clearance}] [expr {$start + 2 * $width + $spacing + $clearance}]
  }
  return $intervals
}

# pins spread evenly over the slots, in the order given, each reaching in from the edge
proc place_pins_on_slots {pins slots layer edge_coordinate} {
  set count [llength $pins]
  set available [llength $slots]
  if {$count > $available} {
    utl::error FLW 2 "$count pins do not fit on $available tracks of $layer"
  }
  set step [expr {$count > 1 ? double($available - 1) / ($count - 1) : 0}]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  set width [expr {double([$tech_layer getWidth]) / $unit}]
  set length [expr {4 * $width}]
  set vertical [expr {[$tech_layer getDirection] eq "VERTICAL"}]
  set die [[ord::get_db_block] getDieArea]
  set low_edge [expr {($vertical ? [$die yMin] : [$die xMin]) / double($unit)}]
  if {abs($edge_coordinate - $low_edge) < 1e-6} {
    set depth [expr {$edge_coordinate + $length / 2}]
  } else {
    set depth [expr {$edge_coordinate - $length / 2}]
  }
  for {set i 0} {$i < $count} {incr i} {
    set slot [lindex $slots [expr {int(round($i * $step))}]]
    if {$vertical} {
      set location [list $slot $depth]
      set size [list $width $length]
    } else {
      set location [list $depth $slot]
      set size [list $length $width]
    }
    place_pin -pin_name [lindex $pins $i] -layer $layer -location $location -pin_size $size
  }
}

# setup slack per clock group (core, rx*, tx*, mgmt), and the share of each threshold flavor
proc report_stage {stage} {
  global build
  set metrics [dict create stage $stage]
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    regsub {[0-9]+$} $name {} group
    if {![dict exists $metrics wns_$group]} {
      dict set metrics wns_$group 1e9
      dict set metrics tns_$group 0.0
    }
    foreach path [find_timing_paths -path_group $name -group_path_count 1000000 \
                    -endpoint_path_count 1 -slack_max 0.0] {
      set slack [get_property $path slack]
      dict set metrics tns_$group [expr {[dict get $metrics tns_$group] + $slack}]
    }
    set worst [find_timing_paths -path_group $name -group_path_count 1 -endpoint_path_count 1]
    if {[llength $worst] > 0} {
      set slack [get_property [lindex $worst 0] slack]
      if {$slack < [dict get $metrics wns_$group]} {
        dict set metrics wns_$group $slack
      }
    }
  }

  set counts [dict create L 0 R 0 SL 0]
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match *TAPCELL* [$master getName]]} {
      continue
    }
    incr cells
    if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> vt]} {
      dict incr counts $vt
    }
  }
  dict set metrics cells $cells
  dict set metrics cell_area [format %.1f [cell_area]]
  dict set metrics slvt_pct [format %.1f [expr {100.0 * [dict get $counts SL] / max($cells, 1)}]]
  dict for {key value} $metrics {
    if {[string match wns_* $key] || [string match tns_* $key]} {
      dict set metrics $key [format %.1f $value]
    }
  }
  set channel [open $build/$stage.metrics w]
  dict for {key value} $metrics {
    puts $channel "$key $value"
    puts "$key $value"
  }
  close $channel
}

# kit macros and hardened levels: placed and fixed, inside the die, on the grid, apart
proc check_macros {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed ([$inst getPlacementStatus])"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend faults "$name lies outside the die"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $faults
}

# every supply pin on a net, and each supply net one connected grid
proc check_supplies {} {
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
  foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
      lappend faults "$net grid is not connected"
    }
  }
  return $faults
}

# clock arrival at every register clock pin, midway between early and late, by clock and corner:
# fewest, mean and most, and the spread (ps)
proc report_clock_figures {name} {
  global build
  set channel [open $build/$name.clocks w]
  puts $channel [format "%-6s %-6s %6s %8s %8s %8s %8s" clock corner pins min_ps mean_ps max_ps spread_ps]
  dict for {clock pins} [::clock_arrival::latencies] {
    set times {}
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict lappend times $corner [expr {$time * 1e12}]
      }
    }
    dict for {corner values} $times {
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set line [format "%-6s %-6s %6d %8.1f %8.1f %8.1f %8.1f" $clock $corner [llength $values] $low $mean \
        $high [expr {$high - $low}]]
      puts $channel $line
      puts $line
    }
  }
  close $channel
}

# worst hold slack and its total over every corner loaded, added to the stage's metrics
proc report_hold {stage} {
  global build
  set worst 1e9
  set total 0.0
  foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
                  -slack_max 0.0] {
    set total [expr {$total + [get_property $path slack]}]
  }
  set paths [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] > 0} {
    set worst [get_property [lindex $paths 0] slack]
  }
  set channel [open $build/$stage.metrics a]
  puts $channel [format "hold_wns %.1f" $worst]
  puts $channel [format "hold_tns %.1f" $total]
  close $channel
  puts [format "hold_wns %.1f hold_tns %.1f" $worst $total]
}

# parasitics of the routed database by the kit's extraction rules, annotated at every corner loaded;
# the kit has one rule set, so each corner gets the same extraction
proc extract_routed {spef} {
  extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
  write_spef $spef
  if {[llength $::corners] > 1} {
    foreach corner $::corners {
      read_spef -corner $corner $spef
    }
  } else {
    read_spef $spef
  }
}

# ports held constant by case analysis in the flow's mode, and ports that meet logic directly: an
# input with a load other than a buffer or an inverter, or an output driven by anything else (a
# port held here may switch in another mode, so it is judged too). Clock ports are left out, and so
# are the pins of hardened blocks, which buffer their ports inside: the SerDes die pins abut the
# lanes' pins, and buffers for them could only stand in the channels between the lanes.
# Returns {constant_ports bare_ports}.
proc port_classes {} {
  set block [ord::get_db_block]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set constant_ports {}
  set bare_ports {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $name in $clock_ports} {
      continue
    }
    if {[sta::pin_sim_logic_value [sta::get_port_pin [get_ports $name]]] in {0 1}} {
      lappend constant_ports $name
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} {
        continue
      }
      set repeater [regexp {^(BUF|HB|INV)} [$master getName]]
      if {!$repeater && (([$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]) ||
                         ([$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]))} {
        lappend bare_ports $name
        break
      }
    }
  }
  return [list $constant_ports $bare_ports]
}

# a buffer at each named port, beside its pin: an input's loads move behind it, and an output's
# driver and other loads stay on a net of their own ahead of it. insert_buffer stops with a
# segmentation fault in this hierarchical database, so the cells are made with odb.
proc add_port_buffers {names {held 0}} {
  global vt_list
  set block [ord::get_db_block]
  set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_[vt_tag [lindex $vt_list 0]]]
  set core_box [$block getCoreArea]
  foreach name $names {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    set suffix [string map {[ _ ] ""} $name]
    set buffer [odb::dbInst_create $block $port_buffer port_buffer_$suffix]
    set inner [odb::dbNet_create $block port_net_$suffix]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    if {[$bterm getIoType] eq "INPUT"} {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    } else {
      [$buffer findITerm A] connect $inner
      [$buffer findITerm Y] connect $net
    }
    set pin_box [$bterm getBBox]
    set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core_box xMin]),
                     [$core_box xMax] - [$port_buffer getWidth])}]
    set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core_box yMin]),
                     [$core_box yMax] - [$port_buffer getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    if {$held} {
      $buffer setDoNotTouch 1
    }
  }
  global_connect
  puts "[llength $names] port buffers"
}

# repair_design with the constant ports' nets included: sign-off judges their slew too (the test
# enable reaches every clock gate), but the repair leaves a net under case analysis alone
proc repair_design_all {args} {
  lassign [port_classes] constant_ports
  set held {}
  foreach name $constant_ports {
    dict set held $name [sta::pin_sim_logic_value [sta::get_port_pin [get_ports $name]]]
    unset_case_analysis [get_ports $name]
  }
  repair_design {*}$args
  dict for {name value} $held {
    set_case_analysis $value [get_ports $name]
  }
}

# hold repair that may stop at its buffer limit (RSZ-0060): the stage goes on so that the rest of
# the flow can be measured, and the stop is written into the stage's metrics and log
proc repair_hold {stage args} {
  global build
  if {[catch {repair_timing -hold {*}$args} message]} {
    puts "HOLD REPAIR STOPPED: $message"
    set channel [open $build/$stage.metrics a]
    puts $channel "hold_repair_stopped 1"
    close $channel
  }
}
