source flow/open.tcl
set stage $::env(IMAGE_STAGE)
read_db $build/$stage.odb

set block [ord::get_db_block]
set micron [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

proc box_fields {box} {
  global micron
  set fields {}
  foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    lappend fields [format %.3f [expr {$value / $micron}]]
  }
  return $fields
}

# Split a name at its first unescaped slash only. The clock tree buffers carry an escaped net name
# (clkbuf_4_9__f_u_tx_fifo\/...), which is not a hierarchy level.
proc unit_of {name} {
  if {[regexp {^((?:[^/\\]|\\.)+)/} $name -> prefix]} {
    set unit [string map {\\ {}} $prefix]
    regsub {^.*\.} $unit {} unit
    regsub {^u_} $unit {} unit
    regsub {[0-9]+$} $unit {} unit

    # the reset synchronizers and the reset tree share one colour
    if {[string match *reset* $unit]} {
      return reset
    }
    return $unit
  }

  # cells added by the flow, by the names the tools give them
  if {[regexp {^(clkbuf|clkload|core_|delaybuf)} $name] || [string match *clknet* $name]} {
    return "clock tree"
  }
  if {[regexp {^hold[0-9]} $name]} {
    return hold
  }
  set repair {^((place|wire|rebuffer|split|max_cap|load_slew|input|output)[0-9]|port_(buffer|split))}
  if {[regexp $repair $name]} {
    return repair
  }
  return other
}

set path $build/units.tsv
set channel [open $path w]
puts $channel "# flow/unit_image.tcl from $build/$stage.odb"
puts $channel [join [list die {*}[box_fields [$block getDieArea]]] \t]

set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    puts $channel [join [list block [$inst getName] [$master getName] {*}[box_fields $box]] \t]
    continue
  }

  # fill, decap and tap cells carry no logic
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} ||
      [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    continue
  }
  set unit [unit_of [$inst getName]]
  dict incr counts $unit
  puts $channel [join [list cell $unit {*}[box_fields $box]] \t]
}
close $channel

dict for {unit count} $counts {
  puts [format "%-20s %7d" $unit $count]
}
puts "wrote $path"
