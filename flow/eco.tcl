source flow/open.tcl
load_stage route {SS FF}

# the routed database goes on unchanged unless a repair follows, whose detailed routes are made in
# a session of their own (flow/detail_route.tcl) from eco_global.odb
file delete $build/eco_global.odb
file copy -force $build/route.odb $build/eco.odb
file mtime $build/eco.odb [clock seconds]

# timing and electrical checks on the extracted parasitics of the routed database
foreach corner $corners {
  read_spef -corner $corner $build/route.spef
}
report_stage eco_before
report_hold eco_before
set setup_worst [sta::worst_slack_cmd max]
set hold_worst [sta::worst_slack_cmd min]
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]

# nets that the repair changes get placement estimates, the others keep their extracted
# parasitics. Without this a net split by a buffer kept its whole extracted load, which hid a
# 13.5 ps hold miss behind a slew buffer on r48.
est::set_parasitics_src placement

lassign [port_classes] constant_ports bare_ports
set block [ord::get_db_block]
puts [format "routed: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses, %d ports without a buffer" \
  [sta::time_sta_ui $setup_worst] [sta::time_sta_ui $hold_worst] $slew_misses $cap_misses [llength $bare_ports]]

if {$setup_worst >= 0 && $hold_worst >= 0 && $slew_misses == 0 && $cap_misses == 0 && [llength $bare_ports] == 0} {
  puts "no miss on the routed database, no change"
  exit
}
if {[info exists eco_repair] && !$eco_repair} {
  puts "repair is off for this level: the routed database goes on with its misses"
  exit
}

# cells as they stand, to find what the repair adds, moves or resizes
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
global_route -start_incremental

if {[file exists flow/$level/eco_clock.tcl]} {
  source flow/$level/eco_clock.tcl
}

add_port_buffers $bare_ports
repair_design_all -slew_margin 10 -cap_margin 10

set setup_margin $timing_repair_margin
if {[info exists eco_setup_margin]} {
  set setup_margin $eco_setup_margin
}

# a partition output that starts a failing path and drives a load over 50 um away gets a buffer
# beside its pin, which the sizing below cannot add (r52: u_lane7/scan_out[4] drove 42 fF towards
# scan_out[104] on the west edge, -21.7 ps after the sizing)
set partition_pins {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                    -slack_max $setup_margin] {
  foreach point [get_property $path_end points] {
    set name [get_full_name [get_property $point pin]]
    set split [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
      continue
    }
    set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
    if {$iterm ne "NULL" && [$iterm getIoType] eq "OUTPUT"} {
      dict set partition_pins $name $iterm
    }
  }
}
set pin_buffers 0
dict for {name iterm} $partition_pins {
  set net [$iterm getNet]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set far 0
  foreach load [$net getITerms] {
    set box [$load getBBox]
    if {$load ne $iterm && abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y) > 50000} {
      set far 1
    }
  }
  if {!$far} {
    continue
  }
  incr pin_buffers
  set output [odb::dbNet_create $block partition_pin_buffer${pin_buffers}_net]
  foreach load [$net getITerms] {
    if {$load ne $iterm && [$load getIoType] eq "INPUT"} {
      $load disconnect
      $load connect $output
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R] \
    partition_pin_buffer$pin_buffers]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "$name drives a far load: buffer partition_pin_buffer$pin_buffers"
}
puts "$pin_buffers partition pins on failing paths buffered"

# sizing only: a buffering or pin-swap move stopped the incremental global route on r49 (GRT-0703,
# no segment at a pin), and a routed database keeps its topology best
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_pin_swap -skip_gate_cloning \
  -skip_buffering -skip_buffer_removal

# plain buffers only: the new nets have no parasitics here (EST-0027), and on r44 an HB4 delay cell
# that the hold repair put at a lane pin drove 12 fF at 282 ps of slew once routed, which took a
# deskew path 115.8 ps past its setup
repair_hold eco_hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement

# every net on a new, moved or resized cell loses its wires and is routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
}
if {[info exists clock_changed]} {
  foreach net $clock_changed {
    dict set touched [$net getName] $net
  }
}
puts "[dict size $touched] nets on changed cells"
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $build/eco_congestion.rpt

# a level whose repair touches most of its nets routes every signal net again in detail, each from
# its guide (eco_reroute all), once the global router has routed the changed nets alone: an
# incremental detailed route of such a change stopped on a pin without an access point on a net
# that it had not touched (DRT-1231, r44). The other nets keep the global routes of the route stage.
# The trunk's wide-rule nets keep their detailed wires: routed again, the branch ends at the trunk
# buffers came out as M6 notches (Min Width and Rect Only on core_trunk_lanes01_net and
# core_trunk_lanes45_net, r52), and r49's 14 M6 spacing markers lay on the same nets.
set rerouted [dict size $touched]
if {[info exists eco_reroute] && $eco_reroute eq "all"} {
  set rerouted 0
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "trunk_wide" && ![dict exists $touched [$net getName]]} {
      continue
    }
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      incr rerouted
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
puts "$rerouted nets to route in detail"
write_db $build/eco_global.odb
set channel [open $build/eco_global.metrics w]
puts $channel "rerouted_nets $rerouted"
puts $channel "port_buffers [llength $bare_ports]"
close $channel
