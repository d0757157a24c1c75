source flow/open.tcl
load_stage cts {SS FF}

# one global route after the trees, the trunk first as at the clock stage, which gives the trunk
# the routes on which its branches were balanced. The repairs below keep it: the resizer reroutes
# only the nets that it changes, and each legalisation only the nets of the cells that it moves, so
# the trunk and the trees keep the routes on which their balance was measured. A second route from
# nothing gave the trees new detours and took core setup from +0.9 to -261.2 ps (r39).
source flow/trunk_route.tcl
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set lowest [[[ord::get_db_tech] findLayer [lindex [split $signal_layers -] 0]] getRoutingLevel]
foreach level [list $lowest [expr {$lowest + 1}]] {
  set_global_routing_layer_adjustment [[[ord::get_db_tech] findRoutingLayer $level] getName] \
    [expr {2 * $route_adjustment}]
}
route_trunk_first -congestion_report_file $build/route_congestion.rpt
estimate_parasitics -global_routing
report_clock_figures route_tree
report_stage global_route
report_hold global_route

# repair on the global routes
repair_design_all -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/route_congestion.rpt
estimate_parasitics -global_routing

repair_timing -setup -setup_margin $timing_repair_margin -repair_tns 100
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_hold route_hold -hold_margin $hold_repair_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $delay_cells
global_route -start_incremental
detailed_placement
optimize_mirroring
check_placement
utl::teeStringBegin
global_route -end_incremental -congestion_report_file $build/route_congestion.rpt -verbose
set route_log [utl::teeStringEnd]
estimate_parasitics -global_routing
report_clock_figures route_repair
report_stage global_repair
report_hold global_repair
if {[regexp -line {^Total\s+\d+\s+\d+\s+(\S+)%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log -> usage overflow]} {
  set channel [open $build/global_repair.metrics a]
  puts $channel "route_usage_pct $usage"
  puts $channel "overflow $overflow"
  close $channel
}

# antennas, where the technology has rules and the library a diode
set diodes {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_ANTENNACELL"} {
      lappend diodes [$master getName]
    }
  }
}
if {[llength $diodes] > 0} {
  repair_antennas [lindex $diodes 0] -iterations 5 -ratio_margin 30
  check_placement
} else {
  puts "no antenna diode in the library, antenna repair skipped"
}

# the detailed routes are made from these guides by flow/detail_route.tcl in a session of its own
write_db $build/route_global.odb
