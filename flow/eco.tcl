source flow/open.tcl
load_stage route {SS FF}

# the routed database goes on unchanged unless a repair follows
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

# ports that switch and meet logic directly: an input with a load other than a buffer or an
# inverter, or an output driven by anything else. Clock ports and ports held constant are left out.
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
    continue
  }
  foreach iterm [$net getITerms] {
    set repeater [regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]
    if {!$repeater && (([$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]) ||
                       ([$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]))} {
      lappend bare_ports $name
      break
    }
  }
}
puts [format "routed: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses, %d ports without a buffer" \
  [sta::time_sta_ui $setup_worst] [sta::time_sta_ui $hold_worst] $slew_misses $cap_misses [llength $bare_ports]]

if {$setup_worst >= 0 && $hold_worst >= 0 && $slew_misses == 0 && $cap_misses == 0 && [llength $bare_ports] == 0} {
  puts "no miss on the routed database, no change"
  exit
}

# cells as they stand, to find what the repair adds, moves or resizes
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
global_route -start_incremental

# a buffer at each bare port, beside its pin: an input's loads move behind it, and an output's
# driver and other loads stay on a net of their own ahead of it. insert_buffer stops with a
# segmentation fault in this hierarchical database, so the cells are made with odb.
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_[vt_tag [lindex $vt_list 0]]]
set core_box [$block getCoreArea]
foreach name $bare_ports {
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
  set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core_box xMin]), [$core_box xMax] - [$port_buffer getWidth])}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core_box yMin]), [$core_box yMax] - [$port_buffer getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
global_connect
puts "[llength $bare_ports] port buffers: $bare_ports"

# slew and capacitance, with the constant ports' nets included: the checks judge them too, but
# the repair leaves a net under case analysis alone
foreach name $constant_ports {
  set value [sta::pin_sim_logic_value [sta::get_port_pin [get_ports $name]]]
  dict set held $name $value
  unset_case_analysis [get_ports $name]
}
repair_design -slew_margin 10 -cap_margin 10
foreach name $constant_ports {
  set_case_analysis [dict get $held $name] [get_ports $name]
}

repair_timing -setup -setup_margin $timing_repair_margin -repair_tns 100
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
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
puts "[dict size $touched] nets rerouted"
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $build/eco_congestion.rpt
detailed_route -output_drc $build/eco_drc.rpt -verbose 1
check_antennas -report_file $build/eco_antennas.rpt

set markers 0
if {[file exists $build/eco_drc.rpt]} {
  set channel [open $build/eco_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
write_db $build/eco.odb

extract_routed $build/eco_after.spef
report_stage eco
report_hold eco
set channel [open $build/eco.metrics a]
puts $channel "drc $markers"
puts $channel "rerouted_nets [dict size $touched]"
puts $channel "port_buffers [llength $bare_ports]"
puts $channel "slew_misses [sta::max_slew_violation_count]"
close $channel
