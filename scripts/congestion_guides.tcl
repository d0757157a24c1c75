source flow/open.tcl
load_stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}] SS

# the route stage's layer adjustments (flow/route.tcl)
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set lowest [[[ord::get_db_tech] findLayer [lindex [split $signal_layers -] 0]] getRoutingLevel]
foreach level [list $lowest [expr {$lowest + 1}]] {
  set_global_routing_layer_adjustment [[[ord::get_db_tech] findRoutingLayer $level] getName] \
    [expr {2 * $route_adjustment}]
}
global_route -allow_congestion -verbose -congestion_report_file $build/fp_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
foreach group {core rx tx mgmt} {
  set paths [find_timing_paths -path_group [get_clocks ${group}*] -group_path_count 1 -endpoint_path_count 1]
}
report_checks -path_delay max -group_path_count 1 -format end -digits 1


# route guides, for the congestion map
set out [open $::env(GUIDES) w]
foreach net [[ord::get_db_block] getNets] {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    puts $out "[[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $out
set out [open $::env(GUIDES) a]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $out "MACRO [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
set die [[ord::get_db_block] getDieArea]
puts $out "DIE [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
close $out
