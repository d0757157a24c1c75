source flow/open.tcl
set ::clock_tree_built 1
load_stage fix SS

# filler of every flavor in every gap of every row (the placer matches each gap's implant); no
# decaps, whose metal can break spacing to the routed wires
set fillers {}
foreach vt $vt_list {
  lappend fillers FILLER_ASAP7_75t_[vt_tag $vt] FILLERxp5_ASAP7_75t_[vt_tag $vt]
}
filler_placement $fillers

# global_connect passes over a held cell, so the output port buffers are released first
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
}
global_connect
check_placement

# connectivity: every signal net of more than one pin has wires, and both supplies are whole. A die
# pin placed on the abutting pin of a hardened block at the die edge needs no wire.
proc joined_by_abutment {net} {
  set bterms [$net getBTerms]
  if {[llength $bterms] != 1} {
    return 0
  }
  set die_pin [[lindex $bterms 0] getBBox]
  foreach iterm [$net getITerms] {
    set pin [$iterm getBBox]
    if {![[[$iterm getInst] getMaster] isBlock] ||
        [$pin xMax] < [$die_pin xMin] || [$die_pin xMax] < [$pin xMin] ||
        [$pin yMax] < [$die_pin yMin] || [$die_pin yMax] < [$pin yMin]} {
      return 0
    }
  }
  return 1
}

set faults {}
set abutted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins > 1 && [$net getWire] eq "NULL"} {
    if {[joined_by_abutment $net]} {
      incr abutted
    } else {
      lappend faults "net [$net getName] is not routed"
    }
  }
}
puts "$abutted nets joined by abutting pins"
lappend faults {*}[check_supplies]
check_antennas -report_file $build/final_antennas.rpt
if {[llength $faults] > 0} {
  utl::error FLW 5 "the routed design is not complete:\n[join [lrange $faults 0 50] \n]"
}

write_db $build/final.odb
write_def $build/final.def

# files for the stream merge: the technology and cell LEFs that made the DEF, and the layout of
# each cell, all in place in the kit or in the block's own build
set channel [open $build/gds.files w]
puts $channel "design $design"
foreach lef [kit_lefs $vt_list] {
  puts $channel "lef $lef"
}
foreach vt $vt_list {
  puts $channel "gds $kit_dir/gds/asap7sc7p5t_28_[vt_tag $vt]_220121a.gds"
}
foreach macro $macros {
  puts $channel "lef [macro_lef $macro]"
  set layout $kit_dir/gds/$macro.gds
  if {[file exists $layout]} {
    puts $channel "gds $layout"
  } else {
    puts $channel "empty $macro"
  }
}
# full paths: the stream reads a LEF path from the DEF's folder, and a hardened level whose LEF it
# did not find became an empty cell ("Macro not found in LEF file", r41)
foreach block $blocks {
  puts $channel "lef [file normalize [block_lef $block]]"
  puts $channel "gds [file normalize [block_gds $block]]"
}
close $channel
