# Clearance beside the trunk's wide wires, for a detailed route that starts with the trunk routed.
#
# The trunk rule's wires are three tracks wide (0.096 um). The LEF's spacing table asks 0.072 um
# between such a wire and any other, but the router holds its neighbors only to the rule's own
# spacing (0.064 um), the next free track: r63's sign-off read 400 M6 and 28 M7 spacing markers, each
# a wire on that track. The router's own check, on the same database, reports none of them, with the
# rule's spacing raised to the table's figure too (r56, r61), while the sign-off's check, which reads
# the wide wires back as plain shapes, reports them all. So the router is not asked to see the rule:
# the track beside each wide wire is blocked by an obstruction during the route, wires on it break
# the obstruction and are routed again, and the obstructions are removed before the database is
# written. Each obstruction is a band 0.024 um deep that begins at the table's spacing from the wide
# wire's edge, so it covers the near half of the next track and keeps the table's spacing to the
# trunk itself; its run extends past the wire's ends by the spacing. Where a band would come within
# the spacing of any shape of a trunk net (its vias, its other wires), that stretch is left out, so
# that the router finds no fault on the trunk itself and leaves its wires as they are.

namespace eval trunk_clearance {
  variable created {}
}

# {layer x1 y1 x2 y2} in database units for each straight piece of the rule's nets on M6 and M7, with
# its width, and a square at each via point; read from the DEF, which gives every wire its points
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
        lappend pieces [list $layer [expr {$px + $dx1}] [expr {$py + $dy1}] [expr {$px + $dx2}] [expr {$py + $dy2}] 0]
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
    # a via name after the last point: a square as wide as the rule's wire on both metal layers
    set tail [string trim [regsub -all {\([^)]*\)} $rest ""]]
    if {$tail ne "" && [llength $points] > 0} {
      lassign [lindex $points end] vx vy
      foreach name {M6 M7} {
        set half [expr {[dict get $widths $name] / 2}]
        lappend pieces [list $name [expr {$vx - $half}] [expr {$vy - $half}] [expr {$vx + $half}] [expr {$vy + $half}] 0]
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
          [expr {$x1 + $half}] [expr {$high + max($e1, $e2)}] [expr {2 * $half}]]
      } elseif {$y1 == $y2} {
        lassign [lsort -integer [list $x1 $x2]] low high
        lappend pieces [list $layer [expr {$low - max($e1, $e2)}] [expr {$y1 - $half}] \
          [expr {$high + max($e1, $e2)}] [expr {$y1 + $half}] [expr {2 * $half}]]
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
  foreach name {M6 M7} {
    set layer [$tech findLayer $name]
    set default_width [$layer getWidth]
    set layer_pieces [lsearch -all -inline -index 0 $pieces $name]
    foreach piece $layer_pieces {
      lassign $piece - x1 y1 x2 y2 width
      if {$width <= $default_width} continue
      # the table's spacing beside a wire this wide, for a run as long as this one
      set run [expr {max($x2 - $x1, $y2 - $y1)}]
      set spacing [$layer getSpacing $width $run]
      set horizontal [expr {($x2 - $x1) >= ($y2 - $y1)}]
      foreach side {-1 1} {
        if {$horizontal} {
          set near [expr {$side < 0 ? $y1 - $spacing : $y2 + $spacing}]
          set band [lsort -integer [list $near [expr {$near + $side * $depth}]]]
          set low [expr {$x1 - $spacing}]
          set high [expr {$x2 + $spacing}]
        } else {
          set near [expr {$side < 0 ? $x1 - $spacing : $x2 + $spacing}]
          set band [lsort -integer [list $near [expr {$near + $side * $depth}]]]
          set low [expr {$y1 - $spacing}]
          set high [expr {$y2 + $spacing}]
        }
        # stretches within the spacing of any trunk shape on this layer are left out
        set cuts {}
        foreach other $layer_pieces {
          lassign $other - ox1 oy1 ox2 oy2
          if {$horizontal} {
            if {$oy2 + $spacing <= [lindex $band 0] || $oy1 - $spacing >= [lindex $band 1]} continue
            lappend cuts [list [expr {$ox1 - $spacing}] [expr {$ox2 + $spacing}]]
          } else {
            if {$ox2 + $spacing <= [lindex $band 0] || $ox1 - $spacing >= [lindex $band 1]} continue
            lappend cuts [list [expr {$oy1 - $spacing}] [expr {$oy2 + $spacing}]]
          }
        }
        set kept [subtract $low $high $cuts]
        if {[llength $kept] != 1 || [lindex $kept 0] ne [list $low $high]} { incr cut }
        foreach stretch $kept {
          lassign $stretch from to
          if {$to - $from < $depth} continue
          if {$horizontal} {
            set box [list $from [lindex $band 0] $to [lindex $band 1]]
          } else {
            set box [list [lindex $band 0] $from [lindex $band 1] $to]
          }
          lappend created [odb::dbObstruction_create $block $layer {*}$box]
          incr made
        }
      }
    }
  }
  puts "trunk clearance: [llength $nets] trunk nets, [llength $pieces] pieces on M6 and M7, $made obstructions beside their wide wires ($cut bands shortened at other trunk shapes)"
}

proc trunk_clearance::remove {} {
  variable created
  foreach obstruction $created {
    odb::dbObstruction_destroy $obstruction
  }
  puts "trunk clearance: [llength $created] obstructions removed"
  set created {}
}
