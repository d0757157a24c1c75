source flow/open.tcl
load_stage route {SS FF}

# the routed database goes on unchanged unless a repair follows; it is copied before extraction,
# which drops the router's patches from the session's wires
file copy -force $build/route.odb $build/eco.odb
file mtime $build/eco.odb [clock seconds]

# timing on extracted parasitics of the routed database
extract_routed $build/eco_before.spef
report_stage eco_before
report_hold eco_before
set setup_worst [sta::worst_slack_cmd max]
set hold_worst [sta::worst_slack_cmd min]
puts "routed: setup [format %.1f [sta::time_sta_ui $setup_worst]] ps, hold [format %.1f [sta::time_sta_ui $hold_worst]] ps"

if {$setup_worst >= 0 && $hold_worst >= 0} {
  puts "no timing miss on the routed database, no change"
  exit
}

# cells as they stand, to find what the repair adds, moves or resizes
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# repair on the extracted parasitics; the changed cells are legalized among the routed ones
global_route -start_incremental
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
close $channel
