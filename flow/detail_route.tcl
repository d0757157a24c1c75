source flow/open.tcl
set from $::env(ROUTE_FROM)
set stage $::env(ROUTE_STAGE)
if {![file exists $build/$from.odb]} {
  puts "no $from.odb: nothing to route"
  exit
}
# both databases come after the tree, whose arrival the port budgets count from
set ::clock_tree_built 1
load_stage $from {SS FF}

# detailed routes on the guides that the earlier session wrote into the database. A session that
# had routed globally by increments wrote no minimum-area patches into the wires (r41: 15,333 Min
# Area markers on M2 in the read-back and 25,273 V1.M2.EN.2 in the GDS, with none reported here),
# so the detailed router runs in a session of its own.
# at most 20 iterations: r42's ECO reached one marker by its seventh and kept it through 57 more,
# about 50 minutes
detailed_route -output_drc $build/${stage}_drc.rpt -verbose 1 -droute_end_iter 20
check_antennas -report_file $build/${stage}_antennas.rpt

set markers 0
if {[file exists $build/${stage}_drc.rpt]} {
  set channel [open $build/${stage}_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
write_db $build/$stage.odb

extract_routed $build/${stage}_extracted.spef
report_clock_figures ${stage}_extracted
report_stage $stage
report_hold $stage
set slew_misses [sta::max_slew_violation_count]
set channel [open $build/$stage.metrics a]
puts $channel "drc $markers"
puts $channel "slew_misses $slew_misses"
close $channel
