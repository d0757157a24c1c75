# Clearance beside the trunk's wide wires, for a detailed route that starts with the trunk routed.
#
# The trunk rule's wires are three tracks wide (0.096 um). The LEF's spacing table asks 0.072 um
# between such a wire and any other, but the router holds its neighbors only to the rule's own
# spacing (0.064 um), the next free track: r63's sign-off read 400 M6 and 28 M7 spacing markers, each
# a wire on that track. The router's own check, on the same database, reports none of them, with the
# rule's spacing raised to the table's figure too (r56, r61), while the sign-off's check, which reads
# the wide wires back as plain shapes, reports them all. So the router is not asked to see the rule:
# the tracks within the table's spacing of each wide shape are blocked by obstructions during the
# route, wires on them break an obstruction and are routed again, and the obstructions are removed
# before the database is written.
#
# Beside each wide wire of a trunk net on M6 or M7, across the layer's direction, a band 0.024 um
# deep begins at the table's spacing from its edge and runs past its ends by the spacing, so it
# covers the near half of the next track. A stretch of band that would come within the layer's own
# spacing (0.032 um) of any shape of a trunk net (its wires, patches and the metal of its vias) is
# left out, so that no obstruction meets the trunk itself. In r64 the bands were cut within the
# table's spacing of any trunk shape, and a via counted as a square as wide as the rule's wire: 62 of
# the 428 markers were left, between two spines routed two tracks apart, beside the trunk's vias and
# at wire ends. Bands also around every wide via landing and patch and beyond each wire's end
# stalled the route at 83 violations (r66).

namespace eval trunk_clearance {
  variable created {}
}

# {layer x1 y1 x2 y2} in database units for each shape of the rule's nets on M6 and M7: each straight
# piece of wire at the rule's width, each patch, and the metal of each via; read from the DEF, which
# gives every wire its points and vias
proc trunk_clearance::shapes {def_file nets rule} {
  set tech [ord::get_db_tech]
  set widths {}
  foreach name {M6 M7} {
    set layer_rule [$rule getLayerRule [$tech findLayer $name]]
    dict set widths $name [expr {$layer_rule eq "NULL" ? [[$tech findLayer $name] getWidth] : [$layer_rule getWidth]}]
  }
  set wanted {}
  foreach net $nets { dict set wanted $net 1 }
  set pieces {}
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
    if {![regexp {(?:ROUTED|NEW)\s+(\S+)\s+(.*)$} $line -> layer rest]} continue
    if {[regexp {\mVIRTUAL\M} $rest]} {
      error "trunk clearance: $current has a wire form this stage does not read: $line"
    }
    # a patch: a rectangle at offsets from its point
    if {[regexp {\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)} $rest -> px py dx1 dy1 dx2 dy2]} {
      if {$layer in {M6 M7}} {
        lappend pieces [list $layer [expr {$px + $dx1}] [expr {$py + $dy1}] [expr {$px + $dx2}] [expr {$py + $dy2}] patch]
      }
      continue
    }
    if {[regexp {\mRECT\M} $rest]} {
      error "trunk clearance: $current has a patch this stage does not read: $line"
    }
    set points {}
    set x ""; set y ""
    foreach {all body} [regexp -all -inline {\(([^)]*)\)} $rest] {
      set words [regexp -all -inline {\S+} $body]
      if {[llength $words] < 2} { error "trunk clearance: unread point in $line" }
      lassign $words px py ext
      if {$px ne "*"} { set x $px }
      if {$py ne "*"} { set y $py }
      if {$ext eq ""} { set ext 0 }
      lappend points [list $x $y $ext]
    }
    # a via name after the last point: its metal shapes on M6 and M7
    set tail [regexp -all -inline {\S+} [regsub -all {\([^)]*\)} $rest ""]]
    if {[llength $tail] > 0 && [llength $points] > 0} {
      lassign [lindex $points end] vx vy
      foreach word $tail {
        set via [$tech findVia $word]
        if {$via eq "NULL"} { set via [[ord::get_db_block] findVia $word] }
        if {$via eq "NULL"} continue
        foreach box [$via getBoxes] {
          set box_layer [[$box getTechLayer] getName]
          if {$box_layer ni {M6 M7}} continue
          lappend pieces [list $box_layer [expr {$vx + [$box xMin]}] [expr {$vy + [$box yMin]}] \
            [expr {$vx + [$box xMax]}] [expr {$vy + [$box yMax]}] via]
        }
      }
    }
    if {$layer ni {M6 M7} || [llength $points] < 2} continue
    set half [expr {[dict get $widths $layer] / 2}]
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
      lassign $a x1 y1 e1
      lassign $b x2 y2 e2
      if {$x1 == $x2} {
        lassign [lsort -integer [list $y1 $y2]] low high
        lappend pieces [list $layer [expr {$x1 - $half}] [expr {$low - max($e1, $e2)}] \
          [expr {$x1 + $half}] [expr {$high + max($e1, $e2)}] wire]
      } elseif {$y1 == $y2} {
        lassign [lsort -integer [list $x1 $x2]] low high
        lappend pieces [list $layer [expr {$low - max($e1, $e2)}] [expr {$y1 - $half}] \
          [expr {$high + max($e1, $e2)}] [expr {$y1 + $half}] wire]
      } else {
        error "trunk clearance: a slanted piece in $current: $line"
      }
    }
  }
  close $channel
  return $pieces
}

# the intervals of [low, high] left after the cuts, each {from to}
proc trunk_clearance::subtract {low high cuts} {
  set left [list [list $low $high]]
  foreach cut $cuts {
    lassign $cut cut_low cut_high
    set next {}
    foreach piece $left {
      lassign $piece from to
      if {$cut_high <= $from || $cut_low >= $to} {
        lappend next $piece
        continue
      }
      if {$cut_low > $from} { lappend next [list $from $cut_low] }
      if {$cut_high < $to} { lappend next [list $cut_high $to] }
    }
    set left $next
  }
  return $left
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
  set nets {}
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq $rule && [$net getWire] ne "NULL"} {
      lappend nets [$net getName]
    }
  }
  if {[llength $nets] == 0} {
    puts "trunk clearance: the trunk has no wires yet, nothing to keep clear"
    return
  }
  set def_file [file join $work_dir trunk_clearance.def]
  write_def $def_file
  set pieces [shapes $def_file $nets $rule]
  file delete $def_file

  set depth 24
  set made 0
  set cut 0
  set wide 0
  foreach name {M6 M7} {
    set layer [$tech findLayer $name]
    set default_width [$layer getWidth]
    set default_spacing [$layer getSpacing]
    set across_y [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set layer_pieces [lsearch -all -inline -index 0 $pieces $name]
    foreach piece $layer_pieces {
      lassign $piece - x1 y1 x2 y2 kind
      set width [expr {min($x2 - $x1, $y2 - $y1)}]
      if {$kind ne "wire" || $width <= $default_width} continue
      incr wide
      # the table's spacing beside a shape this wide, for a run as long as this one
      set run [expr {max($x2 - $x1, $y2 - $y1)}]
      set spacing [$layer getSpacing $width $run]
      # {across low, across high, along low, along high} of each band, in the layer's direction:
      # across is y on a horizontal layer
      if {$across_y} {
        lassign [list $y1 $y2 $x1 $x2] a1 a2 b1 b2
      } else {
        lassign [list $x1 $x2 $y1 $y2] a1 a2 b1 b2
      }
      set bands [list \
        [list [expr {$a1 - $spacing - $depth}] [expr {$a1 - $spacing}] [expr {$b1 - $spacing}] [expr {$b2 + $spacing}]] \
        [list [expr {$a2 + $spacing}] [expr {$a2 + $spacing + $depth}] [expr {$b1 - $spacing}] [expr {$b2 + $spacing}]]]
      foreach band $bands {
        lassign $band band_a1 band_a2 low high
        # stretches within the layer's spacing of any trunk shape are left out
        set cuts {}
        foreach other $layer_pieces {
          lassign $other - ox1 oy1 ox2 oy2
          if {$across_y} {
            lassign [list $oy1 $oy2 $ox1 $ox2] oa1 oa2 ob1 ob2
          } else {
            lassign [list $ox1 $ox2 $oy1 $oy2] oa1 oa2 ob1 ob2
          }
          if {$oa2 + $default_spacing <= $band_a1 || $oa1 - $default_spacing >= $band_a2} continue
          lappend cuts [list [expr {$ob1 - $default_spacing}] [expr {$ob2 + $default_spacing}]]
        }
        set kept [subtract $low $high $cuts]
        if {[llength $kept] != 1 || [lindex $kept 0] ne [list $low $high]} { incr cut }
        foreach stretch $kept {
          lassign $stretch from to
          if {$to - $from < $depth} continue
          if {$across_y} {
            set box [list $from $band_a1 $to $band_a2]
          } else {
            set box [list $band_a1 $from $band_a2 $to]
          }
          lappend created [odb::dbObstruction_create $block $layer {*}$box]
          incr made
        }
      }
    }
  }
  puts "trunk clearance: [llength $nets] trunk nets, [llength $pieces] shapes on M6 and M7 of which $wide wide, $made obstructions beside them ($cut bands shortened at other trunk shapes)"
}

proc trunk_clearance::remove {} {
  variable created
  foreach obstruction $created {
    odb::dbObstruction_destroy $obstruction
  }
  puts "trunk clearance: [llength $created] obstructions removed"
  set created {}
}
