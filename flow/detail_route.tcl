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

# the trunk's rule must space its triple-width wires at least as far as the LEF's spacing table asks
# beside a wire that wide (0.072 um); the router holds other nets to the rule's figure. At double
# spacing (0.064 um) that left 389 M6 and 24 M7 spacing markers at sign-off beside the kept trunk
# wires (r55), and raising the figure here alone, for wires routed beside a trunk laid at the old
# figure, left them (r56: 412). The clock stage now builds the rule at triple spacing (0.096 um);
# this raise only guards a rule under the table's figure.
set rule [[ord::get_db_block] findNonDefaultRule trunk_wide]
if {$rule ne "NULL"} {
  foreach name {M6 M7} {
    set layer [[ord::get_db_tech] findLayer $name]
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL"} {
      set run_length [[[ord::get_db_block] getDieArea] dx]
      set table [$layer getSpacing [$layer_rule getWidth] $run_length]
      if {$table > [$layer_rule getSpacing]} {
        $layer_rule setSpacing $table
      }
    }
  }
}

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
