source flow/open.tcl
set stage $::env(EXTRACT_STAGE)
load_stage $stage SS

# parasitics in a session of their own: extraction drops the router's patches from the wires it
# reads, so a session that goes on to route must read them from the file instead
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/$stage.spef
