source flow/open.tcl
load_stage scan SS

# constants get a tie cell of their own near each load
set tie_vt [vt_tag [lindex $vt_list 0]]
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_$tie_vt/H
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_$tie_vt/L

# a buffer at every port that switches and meets logic directly, as sign-off asks
lassign [port_classes] constant_ports bare_ports

# a partition's timing model takes an output arc from the port net's driver alone, so there every
# output gets a buffer beside its pin, kept there through repair. Input buffers stay free: hold
# repair inserts its cells at a port's driver and stops on a held buffer (RSZ-3009).
set held {}
if {[info exists buffer_every_output] && $buffer_every_output} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    set name [$bterm getName]
    if {[$bterm getIoType] eq "OUTPUT" && $net ne "NULL" && [$net getSigType] ni {POWER GROUND} &&
        $name ni $constant_ports} {
      lappend held $name
    }
  }
}
add_port_buffers [lmap name $bare_ports {expr {$name in $held ? [continue] : $name}}]
add_port_buffers $held 1

estimate_parasitics -placement
repair_design_all
detailed_placement
estimate_parasitics -placement
report_stage design

repair_timing -setup -setup_margin $timing_repair_margin -repair_tns 100
detailed_placement
optimize_mirroring
check_placement

# global routes, then a second repair on their parasitics: long top-level nets land on the lower,
# more resistive layers, and the placement estimate misses them by over 100 ps
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -allow_congestion
estimate_parasitics -global_routing
report_stage route

# the routes are made afresh after this repair, because incremental global routing stopped on the
# top with an edge usage of 65535 (GRT-0229)
repair_design_all
repair_timing -setup -setup_margin $timing_repair_margin -repair_tns 100
detailed_placement
check_placement
utl::teeStringBegin
global_route -allow_congestion -verbose -congestion_report_file $build/congestion.rpt
set route_log [utl::teeStringEnd]

estimate_parasitics -global_routing
report_stage place
if {[regexp -line {^Total\s+\d+\s+\d+\s+(\S+)%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log -> usage overflow]} {
  set channel [open $build/place.metrics a]
  puts $channel "route_usage_pct $usage"
  puts $channel "overflow $overflow"
  close $channel
}
file delete $build/place_paths.txt
foreach clock [get_clocks *] {
  report_checks -path_delay max -path_group [get_name $clock] -group_path_count 20 -endpoint_path_count 1 \
    -format end -digits 1 >> $build/place_paths.txt
  report_checks -path_delay max -path_group [get_name $clock] -fields {slew cap fanout} -digits 1 \
    >> $build/place_paths.txt
}

write_db $build/place.odb
