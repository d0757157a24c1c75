# Global routes with the trunk routed first.
#
# Routed among the signal nets, a trunk branch can be taken round a crowded stretch of M6, and which
# branch that hits changes from build to build (r68's clock stage: core_trunk_west_net 322 um of
# guides, 170 um in r52's build). So the nets of the trunk rule are routed alone, each other net
# being held out of that route by a stand-in wire, and the other nets are then routed around them by
# increments. The trunk's routes depend only on its own cells, the grid and the macros, and come out
# the same at the clock stage and at the route stage.
#
# This router routes no net that has a wire, and takes the wire as an obstruction. Its incremental
# route keeps every route that still reaches its net's pins, routes new nets, and knows no net that
# its last full route left out, so each held net is made again under its own name after the trunk's
# route.
proc route_trunk_first {args} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]

  set trunk {}
  set held {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
      continue
    }
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "trunk_wide"} {
      lappend trunk $net
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 0} {
      lappend held $net
    }
  }
  if {[llength $trunk] == 0} {
    utl::error FLW 50 "no net of the trunk rule to route first"
  }

  # stand-in wires on M1, below the signal layers
  set stand_in_layer [$tech findRoutingLayer 1]
  set encoder [odb::dbWireEncoder]
  foreach net $held {
    set box [[lindex [concat [$net getITerms] [$net getBTerms]] 0] getBBox]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath $stand_in_layer ROUTED
    $encoder addPoint [$box xMin] [$box yMin]
    $encoder addPoint [$box xMin] [expr {[$box yMin] + [$stand_in_layer getWidth]}]
    $encoder end
  }
  global_route -allow_congestion
  foreach net $trunk {
    if {[llength [$net getGuides]] == 0} {
      utl::error FLW 51 "trunk net [$net getName] has no route"
    }
  }

  # held nets made again and routed around the trunk. A cell held as dont-touch refuses to
  # disconnect its pins, so the flag is lifted meanwhile.
  global_route -start_incremental
  set dont_touch {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend dont_touch $inst
    }
  }
  foreach net $held {
    odb::dbWire_destroy [$net getWire]
    set name [$net getName]
    set type [$net getSigType]
    set rule [$net getNonDefaultRule]
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    set iterms [$net getITerms]
    set bterms [$net getBTerms]
    foreach term [concat $iterms $bterms] {
      $term disconnect
    }
    odb::dbNet_destroy $net
    set net [odb::dbNet_create $block $name]
    $net setSigType $type
    if {$rule ne "NULL"} {
      $net setNonDefaultRule $rule
    }
    foreach term [concat $iterms $bterms] {
      $term connect $net
    }
    $net setDoNotTouch $kept
  }
  foreach inst $dont_touch {
    $inst setDoNotTouch 1
  }
  global_route -end_incremental {*}$args
  puts "trunk routed first: [llength $trunk] trunk nets, then [llength $held] nets around them"
}
