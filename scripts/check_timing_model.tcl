source flow/open.tcl
proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set corner [string toupper [setting CORNER ""]]
set suffix [string tolower $corner]
set name "timing model $corner"
if {$corner ni {SS TT FF}} {
  puts "FAIL timing model: CORNER=$corner, expected SS, TT or FF"
  exit 1
}
set model_file [setting MODEL_DIR $build]/${design}_$suffix.lib
set database [setting DATABASE $build/final.odb]
set spef [setting SPEF $build/final_$suffix.spef]
set sdc_files $::env(VIEWS_SDC)
foreach file [list $model_file $database $spef {*}$sdc_files] {
  if {![file readable $file]} {
    puts "FAIL $name: cannot read $file"
    exit 1
  }
}

# Setup, hold and latency of a model written from this database, parasitics, corner and
# constraints agree with them to the digits printed. A clock-to-output arc carries the lane's own
# output net as the pin's capacitance but leaves out its resistance, which costs 0.2 to 1 ps where
# a port buffer sits at the pin. 2 ps is well inside the hold margin that the flow leaves in the
# lane, and far below the faults to be caught (a driving cell on a clock port adds 25 ps to every
# arc, a second corner in the session tens to hundreds).
set tolerance 2.0

# liberty as written by write_timing_model: every line must be known and every value a number
proc read_model {file} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set header {}
  set templates {}
  set ports {}
  set arcs {}
  set stack {}
  set number 0
  foreach line $lines {
    incr number
    set line [string trim $line]
    set where "$file line $number"
    set group [lindex $stack end 0]
    if {$line eq ""} {
      continue
    }

    if {$line eq "\}"} {
      if {[llength $stack] == 0} {
        error "$where: unmatched brace"
      }
      if {$group eq "timing"} {
        lappend arcs $arc
      }
      set stack [lrange $stack 0 end-1]
      continue
    }

    if {[regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $line -> kind label]} {
      switch -- $kind {
        library - cell {
          dict set header $kind $label
        }
        lu_table_template - type - bus {}
        pin {
          set pin $label
          dict set ports $pin [dict create direction "" clock false capacitance 0.0]
        }
        timing {
          if {$group ne "pin"} {
            error "$where: timing group outside a pin"
          }
          set arc [dict create pin $pin related "" type "" tables {}]
        }
        rise_constraint - fall_constraint - cell_rise - cell_fall - rise_transition - fall_transition {
          if {$group ne "timing"} {
            error "$where: table $kind outside a timing group"
          }
          set table $kind
          dict set arc tables $table template $label
        }
        default {
          error "$where: unknown group $kind"
        }
      }
      lappend stack [list $kind $label]
      continue
    }

    if {[regexp {^(index_1|values)\s*\(\s*"([^"]*)"\s*\)\s*;$} $line -> key text]} {
      set numbers {}
      foreach item [split $text ,] {
        set item [string trim $item]
        if {![string is double -strict $item]} {
          error "$where: $key holds '$item', not a number"
        }
        lappend numbers $item
      }
      if {$group eq "lu_table_template" && $key eq "index_1"} {
        dict set templates [lindex $stack end 1] $numbers
      } elseif {$group in {rise_constraint fall_constraint cell_rise cell_fall rise_transition fall_transition}} {
        dict set arc tables $table $key $numbers
      } else {
        error "$where: $key in group $group"
      }
      continue
    }

    if {[regexp {^(\w+)\s*\(([^)]*)\)\s*;$} $line -> key value]} {
      if {$group ne "library" || $key ni {capacitive_load_unit library_features}} {
        error "$where: unknown attribute $key"
      }
      dict set header $key [string map {" " ""} $value]
      continue
    }

    if {[regexp {^(\w+)\s*:\s*"?([^";]*?)"?\s*;?$} $line -> key value]} {
      switch -- $group {
        library {
          dict set header $key $value
        }
        pin {
          if {$key in {direction clock capacitance}} {
            dict set ports $pin $key $value
          }
        }
        timing {
          if {$key eq "related_pin"} {
            dict set arc related $value
          } elseif {$key eq "timing_type"} {
            dict set arc type $value
          } elseif {$key ne "timing_sense"} {
            error "$where: unknown timing attribute $key"
          }
        }
      }
      continue
    }
    error "$where: cannot parse '$line'"
  }
  if {[llength $stack] > 0} {
    error "$file ends inside [lindex $stack end 0]"
  }
  return [dict create header $header templates $templates ports $ports arcs $arcs]
}

# one value of a scalar table, or of a load table at the given load by linear interpolation
proc table_value {table load} {
  set values [dict get $table values]
  if {![dict exists $table index_1]} {
    if {[llength $values] != 1} {
      error "a scalar table holds [llength $values] values"
    }
    return [lindex $values 0]
  }
  set index [dict get $table index_1]
  if {[llength $index] != [llength $values] || [llength $index] < 2} {
    error "a table has [llength $index] loads and [llength $values] values"
  }
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && $load > [lindex $index [expr {$i + 1}]]} {incr i} {}
  set low [lindex $index $i]
  set high [lindex $index [expr {$i + 1}]]
  set share [expr {($load - $low) / ($high - $low)}]
  return [expr {[lindex $values $i] + $share * ([lindex $values [expr {$i + 1}]] - [lindex $values $i])}]
}

proc nominal {file key} {
  set channel [open $file]
  set text [read $channel 20000]
  close $channel
  if {![regexp "\\m$key\\s*:\\s*(\[-0-9.eE+\]+)" $text -> value]} {
    error "$file gives no $key"
  }
  return $value
}

proc port_group {port} {
  regsub {\[[0-9]+\]$} $port {} group
  return $group
}

proc check {} {
  global name model_file database spef sdc_files corner suffix design tolerance vt_list kit_dir
  set model [read_model $model_file]
  set faults {}

  # the file's own identity against the corner it stands for
  set header [dict get $model header]
  foreach {key expected} [list library ${design}_$suffix cell $design time_unit 1ps capacitive_load_unit 1,fF] {
    if {![dict exists $header $key]} {
      lappend faults "the model gives no $key"
    } elseif {[dict get $header $key] ne $expected} {
      lappend faults "the model's $key is [dict get $header $key], expected $expected"
    }
  }
  set kit_file [lindex [kit_libs [lindex $vt_list 0] $corner] end]
  foreach key {nom_voltage nom_temperature} {
    set expected [nominal $kit_file $key]
    if {![dict exists $header $key] || ![string is double -strict [dict get $header $key]]} {
      lappend faults "the model gives no number for $key"
    } elseif {abs([dict get $header $key] - $expected) > 1e-6} {
      lappend faults "the model's $key is [dict get $header $key], the kit's $corner libraries have $expected"
    }
  }

  # the model's arcs, keyed by port, kind, related clock port and data edge
  set output_load 4.0
  set expected_arcs {}
  set unknown {}
  foreach arc [dict get $model arcs] {
    set port [dict get $arc pin]
    set related [dict get $arc related]
    set type [dict get $arc type]
    switch -- $type {
      setup_rising { set kind setup; set tables {rise rise_constraint fall fall_constraint} }
      hold_rising { set kind hold; set tables {rise rise_constraint fall fall_constraint} }
      rising_edge { set kind clock_to_output; set tables {rise cell_rise fall cell_fall} }
      min_clock_tree_path { set kind latency_min; set related $port; set tables {rise cell_rise fall cell_fall} }
      max_clock_tree_path { set kind latency_max; set related $port; set tables {rise cell_rise fall cell_fall} }
      default {
        lappend unknown "$type on $port"
        continue
      }
    }
    # the lane's own output net is carried as the pin's capacitance, which the top adds to its load
    set load $output_load
    if {$kind eq "clock_to_output"} {
      set load [expr {$output_load + [dict get $model ports $port capacitance]}]
    }
    foreach {edge table} $tables {
      if {[dict exists $arc tables $table]} {
        set key [list $port $kind $related $edge]
        if {[dict exists $expected_arcs $key]} {
          lappend faults "the model has two $kind arcs of $port to $related"
        }
        dict set expected_arcs $key [table_value [dict get $arc tables $table] $load]
      }
    }
  }
  if {[llength $unknown] > 0} {
    lappend faults "no comparison for timing type [join [lrange $unknown 0 4] {, }]"
  }

  # routed lane as the views are written: one corner, no port drivers, clocks propagated
  read_db $database
  read_views $corner
  set ::clock_tree_built 1
  set block [ord::get_db_block]
  set model_ports [dict get $model ports]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      dict unset model_ports [$bterm getName]
      continue
    }
    set port [$bterm getName]
    set direction [string tolower [$bterm getIoType]]
    if {![dict exists $model_ports $port]} {
      lappend faults "port $port is missing from the model"
    } elseif {[dict get $model_ports $port direction] ne $direction} {
      lappend faults "port $port is $direction, the model has [dict get $model_ports $port direction]"
    }
    dict unset model_ports $port
  }
  if {[dict size $model_ports] > 0} {
    lappend faults "the model has ports that the lane lacks: [lrange [dict keys $model_ports] 0 4]"
  }

  # Port delays are left out while the constraints are read, as write_timing_model leaves them out:
  # each port is timed from its pin below, and OpenSTA cannot replace an input delay that has a
  # reference pin.
  foreach command {set_input_delay set_output_delay} {
    rename ::sta::$command ::sta::kept_$command
    proc ::sta::$command {args} {}
    proc ::$command {args} {}
  }
  proc ::sta::set_driving_cell {args} {}
  proc ::set_driving_cell {args} {}
  foreach sdc $sdc_files {
    read_sdc $sdc
  }
  source $kit_dir/setRC.tcl
  set_propagated_clock [all_clocks]

  # write_timing_model writes nominal delays and the top derates the lane's arcs itself
  unset_timing_derate

  # outputs loaded as the model's tables are read
  set outputs [all_outputs]
  set_load $output_load $outputs
  read_spef $spef

  # drivers without parasitics, except those of nets that reach no load
  utl::redirectStringBegin
  report_parasitic_annotation -report_unannotated
  set annotation [utl::redirectStringEnd]
  if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    error "report_parasitic_annotation gave no count"
  }
  set unannotated {}
  set listing [lindex [regexp -inline {unannotated drivers\.\n(.*?)Found} $annotation] 1]
  foreach driver [split [string trim $listing] \n] {
    set driver [string trim $driver]
    set bterm [$block findBTerm $driver]
    set net [expr {$bterm ne "NULL" ? [$bterm getNet] : [[$block findITerm $driver] getNet]}]
    set loads 0
    foreach iterm [$net getITerms] {
      incr loads [$iterm isInputSignal]
    }
    foreach bterm [$net getBTerms] {
      incr loads [expr {[$bterm getIoType] eq "OUTPUT"}]
    }
    if {$loads > 0} {
      lappend unannotated $driver
    }
  }
  if {[llength $unannotated] > 0} {
    lappend faults "[llength $unannotated] loaded drivers have no parasitics from $spef, such as [lindex $unannotated 0]"
  }

  set inputs [all_inputs -no_clocks]
  set routed {}
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set clock_port [get_full_name [lindex [get_property $clock sources] 0]]

    # setup and hold at each input: the latest data less the earliest capture clock, plus the
    # register's setup, and the latest capture clock plus hold less the earliest data
    sta::kept_set_input_delay 0 -clock $clock $inputs
    foreach input $inputs {
      set port [get_full_name $input]
      foreach edge {rise fall} {
        set worst {}
        foreach end [find_timing_paths -${edge}_from $input -path_delay min_max -group_path_count 100000 \
                       -endpoint_path_count 1] {
          set target [$end target_clk]
          if {$target eq "NULL" || [get_name $target] ne $clock_name} {
            continue
          }
          set arrival [$end data_arrival_time]
          set latency [$end target_clk_delay]
          set margin [$end margin]
          if {[$end min_max] eq "max"} {
            set kind setup
            set value [expr {($arrival - $latency + $margin) * 1e12}]
          } else {
            set kind hold
            set value [expr {($latency + $margin - $arrival) * 1e12}]
          }
          if {![dict exists $worst $kind] || $value > [dict get $worst $kind]} {
            dict set worst $kind $value
          }
        }
        dict for {kind value} $worst {
          dict set routed [list $port $kind $clock_port $edge] $value
        }
      }
    }
    unset_input_delay -clock $clock $inputs

    # clock to output, the latest arrival from the clock's rising edge at the port pin
    sta::kept_set_output_delay 0 -clock $clock $outputs
    foreach output $outputs {
      set port [get_full_name $output]
      foreach edge {rise fall} {
        foreach end [find_timing_paths -from $clock -${edge}_to $output -path_delay max -group_path_count 1 \
                       -endpoint_path_count 1] {
          dict set routed [list $port clock_to_output $clock_port $edge] [expr {[$end data_arrival_time] * 1e12}]
        }
      }
    }
    unset_output_delay -clock $clock $outputs
  }

  # each clock's latency, the earliest and latest arrival at its registers' clock pins
  set latencies {}
  foreach pin [sta::all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
      foreach pin_edge {rise fall} {
        set paths [$vertex path_iterator $pin_edge $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {\m(\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> clock_name mark]} {
            continue
          }
          set edge [expr {$mark eq "^" ? "rise" : "fall"}]
          set clock [sta::find_clock $clock_name]
          set time [expr {([$path arrival] - [$clock time $edge]) * 1e12}]
          set key [list $clock_name latency_$side $edge]
          if {![dict exists $latencies $key] || ($side eq "min" ? $time < [dict get $latencies $key] \
                                                                 : $time > [dict get $latencies $key])} {
            dict set latencies $key $time
          }
        }
        $paths finish
      }
    }
  }
  dict for {key time} $latencies {
    lassign $key clock_name kind edge
    set clock_port [get_full_name [lindex [get_property [get_clocks $clock_name] sources] 0]]
    dict set routed [list $clock_port $kind $clock_port $edge] $time
  }

  # comparison, by port group and kind
  set counts {}
  set worst {}
  set misses {}
  set worst_all 0.0
  foreach key [lsort -unique [concat [dict keys $expected_arcs] [dict keys $routed]]] {
    lassign $key port kind related edge
    set label "$kind $port $edge to $related"
    if {![dict exists $routed $key]} {
      lappend misses [list 1e9 [format "%s: model %.2f ps, routed timing has no path" $label [dict get $expected_arcs $key]]]
      continue
    }
    if {![dict exists $expected_arcs $key]} {
      lappend misses [list 1e9 [format "%s: routed %.2f ps, the model has no arc" $label [dict get $routed $key]]]
      continue
    }
    set model_value [dict get $expected_arcs $key]
    set routed_value [dict get $routed $key]
    set difference [expr {$model_value - $routed_value}]
    if {abs($difference) > $tolerance} {
      lappend misses [list [expr {abs($difference)}] [format "%s: model %.2f ps, routed %.2f ps" $label $model_value \
                                                        $routed_value]]
    }
    set group [list [port_group $port] $kind]
    dict incr counts $group
    if {![dict exists $worst $group] || abs($difference) > abs([lindex [dict get $worst $group] 2])} {
      dict set worst $group [list $model_value $routed_value $difference "$port $edge"]
    }
    set worst_all [expr {max($worst_all, abs($difference))}]
  }

  puts [format "%-6s %-18s %-15s %5s %9s %9s %8s  %s" corner group kind arcs model_ps routed_ps diff_ps "worst arc"]
  foreach group [lsort [dict keys $counts]] {
    lassign $group port_group kind
    lassign [dict get $worst $group] model_value routed_value difference arc
    puts [format "%-6s %-18s %-15s %5d %9.2f %9.2f %8.2f  %s" $corner $port_group $kind [dict get $counts $group] \
            $model_value $routed_value $difference $arc]
  }
  if {[dict size $counts] == 0} {
    lappend faults "no arc of the model could be compared"
  }
  if {[llength $misses] > 0} {
    foreach miss [lsort -real -decreasing -index 0 $misses] {
      puts "  [lindex $miss 1]"
    }
    lappend faults "[llength $misses] of [llength [lsort -unique [concat [dict keys $expected_arcs] [dict keys $routed]]]]\
      arcs differ from routed timing by more than $tolerance ps or exist on one side only"
  }
  return [list $faults [dict size $expected_arcs] $worst_all]
}

if {[catch {check} result]} {
  puts "FAIL $name: $result"
  exit 1
}
lassign $result faults count worst
if {[llength $faults] > 0} {
  foreach fault $faults {
    puts "  $fault"
  }
  puts "FAIL $name: [lindex $faults end]"
  exit 1
}
puts [format "PASS %s: %d arcs of %s within %.1f ps of routed timing, worst %.2f ps" $name $count \
        [file tail $model_file] $tolerance $worst]
