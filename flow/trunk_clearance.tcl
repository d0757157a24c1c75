# Clearance beside the trunk's wide wires, for a detailed route that starts with the trunk routed.
#
# The trunk rule's wires are three tracks wide (0.096 um) on M6 and M7. The LEF's spacing table for
# those layers (SPACINGTABLE PARALLELRUNLENGTH, WIDTH 0.033: 0.072 um) asks 0.072 um between such a
# wire and any other, so a wire of another net must stand three tracks from a trunk wire's center
# track, not two. The router holds the neighbors of a routed rule wire only to the rule's spacing
# (0.064 um), and its own check on the same database reports none of the markers that the sign-off's
# check reads there (r63: 400 M6 and 28 M7), with the rule's spacing raised to the table's figure
# too (r56, r61). It keeps the table's spacing beside fixed wide shapes of special nets, as beside the
# grid's straps, where the sign-off reads no marker.
#
# So during a detailed route that starts with the trunk routed (the ECO's and the trim's), each
# trunk net is shown to the router as a special net whose special wires copy every shape of its
# routed wire, on every layer and at every via: the router neither routes nor moves it, and routes
# every other net at the table's spacing from it. Afterwards the copies are deleted and the nets are
# ordinary again, with their routed wires as they were. The earlier form of this stage put
# obstruction bands on the tracks beside the wide wires instead (r64: 62 markers where a band had to
# be cut at another trunk shape; r66 and r67, with more bands, stalled).

namespace eval trunk_clearance {
  variable created {}
  variable guides {}
  variable detached {}
}

# every shape of the named nets' routed wires, read from the DEF, which gives every wire its points:
# {net rect layer x1 y1 x2 y2} for a wire piece or a patch, {net via name x y} for a via
proc trunk_clearance::shapes {def_file nets rule} {
  set tech [ord::get_db_tech]
  set wanted {}
  foreach net $nets { dict set wanted $net 1 }
  set shapes {}
  set in_nets 0
  set current ""
  set channel [open $def_file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^NETS } $line]} { set in_nets 1; continue }
    if {[regexp {^END NETS} $line]} { break }
    if {!$in_nets} continue
    if {[regexp {^\s*-\s+(\S+)} $line -> name]} {
      set current [expr {[dict exists $wanted $name] ? $name : ""}]
    }
    if {$current eq ""} continue
    if {![regexp {(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)\s+(.*)$} $line -> layer_name rest]} continue
    set rest [string trimright [string trim $rest] " ;"]
    # TAPER: this piece has the layer's own width, not the rule's (at a pin)
    set taper [regsub {^TAPER\s+} $rest "" rest]
    if {[regexp {\m(VIRTUAL|TAPER|TAPERRULE|STYLE|MASK|SHAPE)\M} $rest]} {
      error "trunk clearance: $current has a wire form this stage does not read: $line"
    }
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      error "trunk clearance: unknown layer in $line"
    }
    set layer_rule [$rule getLayerRule $layer]
    set width [expr {$layer_rule eq "NULL" || $taper ? [$layer getWidth] : [$layer_rule getWidth]}]
    # a patch: a rectangle at offsets from its point
    if {[regexp {^\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)$} $rest -> px py dx1 dy1 dx2 dy2]} {
      lappend shapes [list $current rect $layer_name [expr {$px + $dx1}] [expr {$py + $dy1}] \
        [expr {$px + $dx2}] [expr {$py + $dy2}]]
      continue
    }
    set points {}
    set x ""; set y ""
    foreach {all body} [regexp -all -inline {\(([^)]*)\)} $rest] {
      set words [regexp -all -inline {\S+} $body]
      if {[llength $words] < 2 || [llength $words] > 3} { error "trunk clearance: unread point in $line" }
      lassign $words px py ext
      if {$px ne "*"} { set x $px }
      if {$py ne "*"} { set y $py }
      # a wire's end reaches half its width past its point unless the DEF says otherwise
      if {$ext eq ""} { set ext [expr {$width / 2}] }
      lappend points [list $x $y $ext]
    }
    set tail [string trim [regsub -all {\([^)]*\)} $rest ""]]
    if {[llength $points] == 0 || [llength $tail] > 1} {
      error "trunk clearance: unread wire in $line"
    }
    set half [expr {$width / 2}]
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
      lassign $a x1 y1 e1
      lassign $b x2 y2 e2
      if {$x1 == $x2} {
        lassign [lsort -integer -index 0 [list [list $y1 $e1] [list $y2 $e2]]] low high
        lappend shapes [list $current rect $layer_name [expr {$x1 - $half}] \
          [expr {[lindex $low 0] - [lindex $low 1]}] [expr {$x1 + $half}] [expr {[lindex $high 0] + [lindex $high 1]}]]
      } elseif {$y1 == $y2} {
        lassign [lsort -integer -index 0 [list [list $x1 $e1] [list $x2 $e2]]] low high
        lappend shapes [list $current rect $layer_name [expr {[lindex $low 0] - [lindex $low 1]}] \
          [expr {$y1 - $half}] [expr {[lindex $high 0] + [lindex $high 1]}] [expr {$y1 + $half}]]
      } else {
        error "trunk clearance: a slanted piece in $current: $line"
      }
    }
    # a via after the last point
    if {$tail ne ""} {
      lassign [lindex $points end] vx vy
      lappend shapes [list $current via $tail $vx $vy]
    }
  }
  close $channel
  return $shapes
}

proc trunk_clearance::add {work_dir} {
  variable created
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set rule [$block findNonDefaultRule trunk_wide]
  if {$rule eq "NULL"} {
    puts "trunk clearance: no trunk rule, nothing to keep clear"
    return
  }
  # a net on a die pin stays ordinary: core_clk, one micron from the pin to the root buffer. With it
  # held, the router stopped on a double free after its last iteration (r69).
  set nets {}
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq $rule && [$net getWire] ne "NULL" && [llength [$net getBTerms]] == 0} {
      lappend nets [$net getName]
    }
  }
  if {[llength $nets] == 0} {
    puts "trunk clearance: the trunk has no wires yet, nothing to keep clear"
    return
  }
  foreach name $nets {
    set net [$block findNet $name]
    if {[$net isSpecial] || [llength [$net getSWires]] > 0} {
      error "trunk clearance: $name is special already"
    }
  }
  set def_file [file join $work_dir trunk_clearance.def]
  write_def $def_file
  set shapes [shapes $def_file $nets $rule]
  file delete $def_file

  # the router checks a net's guides against its pins, which a special net does not have, so the
  # guides wait aside until the route is done
  variable guides
  set wires {}
  foreach name $nets {
    set net [$block findNet $name]
    set kept {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend kept [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    dict set guides $name $kept
    $net clearGuides
    $net setSpecial
    dict set wires $name [odb::dbSWire_create $net ROUTED]
    lappend created $name
  }
  set boxes 0
  set vias 0
  set counted {}
  foreach shape $shapes {
    set rest [lassign $shape name kind]
    set wire [dict get $wires $name]
    dict incr counted $name
    if {$kind eq "rect"} {
      lassign $rest layer_name x1 y1 x2 y2
      odb::dbSBox_create $wire [$tech findLayer $layer_name] $x1 $y1 $x2 $y2 NONE
      incr boxes
    } else {
      lassign $rest via_name x y
      set via [$tech findVia $via_name]
      if {$via eq "NULL"} {
        set via [$block findVia $via_name]
      }
      if {$via eq "NULL"} {
        error "trunk clearance: no via $via_name for $name"
      }
      odb::dbSBox_create $wire $via $x $y NONE
      incr vias
    }
  }
  # the copies reach every pin of their net on the pin's own layer
  foreach name $nets {
    if {![dict exists $counted $name]} {
      error "trunk clearance: no shape read for $name"
    }
    set net [$block findNet $name]
    set boxes_here {}
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} { set via [$box getBlockVia] }
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [list [[$box getTechLayer] getName]]
        }
        lappend boxes_here [list $layers [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set terms {}
    foreach term [$net getITerms] {
      lappend terms $term "[[$term getInst] getName]/[[$term getMTerm] getName]" \
        [[[lindex [[lindex [[$term getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
    }
    foreach term [$net getBTerms] {
      lappend terms $term [$term getName] [[[lindex [[lindex [$term getBPins] 0] getBoxes] 0] getTechLayer] getName]
    }
    foreach {term pin_name pin_layer} $terms {
      set pin [$term getBBox]
      set reached 0
      foreach box $boxes_here {
        lassign $box layers x1 y1 x2 y2
        if {$pin_layer in $layers && $x1 <= [$pin xMax] && [$pin xMin] <= $x2 && $y1 <= [$pin yMax] && [$pin yMin] <= $y2} {
          set reached 1
          break
        }
      }
      if {!$reached} {
        error "trunk clearance: the copy of $name reaches no shape of its pin $pin_name on $pin_layer"
      }
    }
  }
  # the routed wires wait aside too. Left on a special net, the router's write-back took them off
  # (a test on a routed lane), and on the top it stopped on a double free before post-processing.
  variable detached
  foreach name $nets {
    set net [$block findNet $name]
    set wire [$net getWire]
    $wire detach
    dict set detached $name $wire
  }
  puts "trunk clearance: [llength $nets] trunk nets held as special nets for this route, $boxes wire pieces and $vias vias copied"
}

proc trunk_clearance::remove {} {
  variable created
  variable guides
  variable detached
  set block [ord::get_db_block]
  foreach name $created {
    set net [$block findNet $name]
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
    $net clearSpecial
    [dict get $detached $name] attach $net
    foreach kept [dict get $guides $name] {
      lassign $kept layer via_layer x1 y1 x2 y2 congested jumper to_term
      set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
      $guide setIsJumper $jumper
      $guide setIsConnectedToTerm $to_term
    }
    if {[$net getWire] eq "NULL"} {
      error "trunk clearance: $name lost its routed wire"
    }
  }
  puts "trunk clearance: [llength $created] trunk nets ordinary again, their guides back"
  set created {}
  set guides {}
  set detached {}
}
