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

# the trunk's rule keeps its own spacing here. Raised to the LEF table's figure beside a triple-width
# wire (0.072 um against the rule's 0.064 um), the router left the spacing markers beside the trunk as
# they were (r56: 412; r61: 371 M6 and 28 M7), and in r61's ECO route, whose trunk nets keep their
# wires, core_trunk_east_net came out open at core_trunk_delay4/A with two M6 Min Area markers on it;
# r55's ECO route, without the raise, left no open net. The tracks beside the trunk's wide wires are
# kept clear by obstructions during this route instead (flow/trunk_clearance.tcl).
source flow/trunk_clearance.tcl
trunk_clearance::add $build

# detailed routes on the guides that the earlier session wrote into the database. A session that
# had routed globally by increments wrote no minimum-area patches into the wires (r41: 15,333 Min
# Area markers on M2 in the read-back and 25,273 V1.M2.EN.2 in the GDS, with none reported here),
# so the detailed router runs in a session of its own.
# at most 20 iterations: r42's ECO reached one marker by its seventh and kept it through 57 more,
# about 50 minutes
#
# The router can stop with DRT-1231 (a pin without an access point) in an incremental route. On
# r53's and r54's trims it named the SE or SI pin of a register that the repair had not touched, a
# new one on every run, and taking the wires off every SE net of that master left 952 markers after
# 20 iterations (r54). On that stop every signal net but the trunk's loses its wires and is routed
# again from its guide, as the ECO routes (r53: 0 markers after 15 iterations).
if {[catch {detailed_route -output_drc $build/${stage}_drc.rpt -verbose 1 -droute_end_iter 20} message]} {
  if {![string match *DRT-1231* $message]} {
    utl::error FLW 41 "detailed route: $message"
  }
  set rerouted 0
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} ||
        ($rule ne "NULL" && [$rule getName] eq "trunk_wide")} {
      continue
    }
    incr rerouted
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "detailed route stopped on DRT-1231: $rerouted nets are routed again from their guides"
  detailed_route -output_drc $build/${stage}_drc.rpt -verbose 1 -droute_end_iter 20
}
trunk_clearance::remove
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
