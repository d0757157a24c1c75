yosys -import
source flow/kit.tcl
source flow/$::env(LEVEL)/settings.tcl
set out $::env(BUILD_DIR)

# slow corner cells, flops from the first flavor
set libs {}
foreach vt $vt_list {
  lappend libs {*}[kit_libs $vt SS]
}
set flop_lib [lindex [kit_libs [lindex $vt_list 0] SS] end]
set flop_vt [vt_tag [lindex $vt_list 0]]

foreach lib $libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
foreach macro $macros {
  read_liberty -overwrite -setattr liberty_cell -lib [macro_lib $macro]
}

# rtl, each instance keeps its own module
set rtl [design_rtl $::env(DESIGN_JSON) $macros]
set frontend [list --keep-hierarchy --top $design]
foreach module $blocks {
  lappend frontend --blackboxed-module $module
}
read_slang {*}$frontend {*}$rtl
setattr -unset init
hierarchy -check -top $design

# copies of a module below the units, such as the hunt's per-offset compares and the
# synchronizers, are mapped once: two copies are equal when their RTLIL differs only in the
# numbers of generated names
set units [split [string trim [tee -q -s result.string select -list-mod $design/c:* %M]] "\n"]
set first {}
set variants {}
foreach module [split [string trim [tee -q -s result.string select -list-mod =A:src]] "\n"] {
  if {![regexp {^([^$]+)\$} $module -> base] || $module in $units || $module eq $design} {
    continue
  }
  set text [tee -q -s result.string dump =$module]
  regsub -line {^module .*$} $text {} text
  set names {}
  foreach name [lsort -unique [regexp -all -inline {\$auto\$[^\s\]]+} $text]] {
    lappend names [list [string first $name $text] $name]
  }
  set mapping {}
  set index 0
  foreach name [lsort -integer -index 0 $names] {
    lappend mapping [lindex $name 1] @[incr index]@
  }
  set mapping [lsort -stride 2 -index 0 -command {apply {{a b} {expr {[string length $b] - [string length $a]}}}} $mapping]
  set key [list $base [string map $mapping $text]]
  if {[dict exists $first $key]} {
    chtype -map $module [dict get $first $key]
    delete =$module
  } else {
    dict set first $key $module
    dict lappend variants $base $module
  }
}
dict for {base modules} $variants {
  set number 0
  foreach module $modules {
    set name [expr {[llength $modules] > 1 ? "${base}_[incr number]" : $base}]
    yosys rename $module $name
    chtype -map $module $name
  }
}
hierarchy -check -top $design

synth -top $design -noabc
opt -purge
yosys rename -wire

# DFFHQx4 is the only flop with a true Q, and no scan flop has one, so keep to the
# DFFHQN family that SDFH replaces one for one
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

set constraints $out/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_$flop_vt"
puts $channel "set_load 3.898"
close $channel

set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args \
  -constr $constraints -D $synth_period_ps

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$flop_vt H -locell TIELOx1_ASAP7_75t_$flop_vt L
insbuf -buf BUFx2_ASAP7_75t_$flop_vt A Y

tee -o $out/synth_check.txt check
check -assert -mapped
tee -o $out/synth_stat.txt stat {*}$lib_args
tee -q -o $out/synth_stat.json stat -json {*}$lib_args
write_verilog -noexpr -noattr -nohex -nodec $out/synth.v

# cells, area and flops of each unit, its submodules included
set channel [open $out/synth_stat.json]
set text [read $channel]
close $channel
set statistics [dict get [json::json2dict [string range $text [string first "\n\{" $text] end]] modules]
proc unit_totals {statistics module} {
  set cells 0
  set flops 0
  set area [dict get $statistics $module area]
  dict for {type count} [dict get $statistics $module num_cells_by_type] {
    if {[dict exists $statistics \\$type]} {
      lassign [unit_totals $statistics \\$type] sub_cells sub_area sub_flops
      incr cells [expr {$count * $sub_cells}]
      incr flops [expr {$count * $sub_flops}]
    } else {
      incr cells $count
      if {[regexp {^(DFF|SDF|ASYNC)} $type]} {
        incr flops $count
      }
    }
  }
  return [list $cells $area $flops]
}
set channel [open $out/units.txt w]
puts $channel [format "%-40s %8s %10s %7s" unit cells area_um2 flops]
dict for {type count} [dict get $statistics \\$design num_cells_by_type] {
  if {[dict exists $statistics \\$type]} {
    if {[regexp {^([^$]+)\$[^.]+\.(.+)$} $type -> module instance]} {
      set unit "$instance ($module)"
    } else {
      set unit "$count x $type"
    }
    lassign [unit_totals $statistics \\$type] cells area flops
    puts $channel [format "%-40s %8d %10.1f %7d" $unit [expr {$count * $cells}] [expr {$count * $area}] [expr {$count * $flops}]]
  }
}
puts $channel [format "%-40s %8d %10.1f %7d" total {*}[unit_totals $statistics \\$design]]
close $channel
