source flow/open.tcl
load_stage final SS

# netlist without the physical-only cells
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP_PRE ENDCAP}} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $build/final.v

# functional constraints as the flow closed them, with the tree built
write_sdc -no_timestamp $build/final.sdc

# extracted parasitics, one file a corner
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
foreach corner {ss tt ff} {
  write_spef $build/final_$corner.spef
}

# a level with partitions is itself placed as a block by chip integration: its abstract, with every
# layer that it occupies written as an obstruction
if {[llength $blocks] > 0} {
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
}
