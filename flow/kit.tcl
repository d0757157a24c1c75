package require json

set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir $kit_dir/lib/NLDM

proc vt_tag {vt} {
  return [string map {LVT L RVT R SLVT SL} $vt]
}

# liberty of one threshold flavor at one corner (SS, TT or FF)
proc kit_libs {vt corner} {
  global kit_lib_dir
  set files {}
  foreach group {AO INVBUF OA SIMPLE} {
    lappend files {*}[glob $kit_lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]
  }
  lappend files $kit_lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  return $files
}

proc kit_lefs {vt_list} {
  global kit_dir
  set files [list $kit_dir/lef/asap7_tech_1x_201209.lef]
  foreach vt $vt_list {
    lappend files $kit_dir/lef/asap7sc7p5t_28_[vt_tag $vt]_1x_220121a.lef
  }
  return $files
}

proc macro_lef {name} {
  return $::kit_dir/lef/$name.lef
}

# the kit's macros have one view, nominally typical
proc macro_lib {name} {
  return $::kit_lib_dir/$name.lib
}

proc read_design_json {file} {
  set channel [open $file]
  set design [json::json2dict [read $channel]]
  close $channel
  return $design
}

# rtl files of a level, leaving out the simulation models of kit macros
proc design_rtl {file macros} {
  set rtl {}
  foreach source [dict get [read_design_json $file] files] {
    if {[file rootname [file tail $source]] ni $macros} {
      lappend rtl $source
    }
  }
  return $rtl
}

proc design_sdc {file} {
  set design [read_design_json $file]
  if {![dict exists $design flow sdc]} {
    return {}
  }
  return [dict get $design flow sdc]
}

# views of a hardened level: those of its routed database, or with BLOCK_VIEWS=place the early
# abstract of its placed one
proc block_dir {name} {
  set dir [file dirname $::env(BUILD_DIR)]/$name
  if {[info exists ::env(BLOCK_VIEWS)] && $::env(BLOCK_VIEWS) eq "place"} {
    append dir /place_views
  }
  return $dir
}

proc block_lef {name} {
  return [block_dir $name]/$name.lef
}

proc block_lib {name corner} {
  return [block_dir $name]/${name}_[string tolower $corner].lib
}

proc block_gds {name} {
  return [file dirname $::env(BUILD_DIR)]/$name/final.gds
}
