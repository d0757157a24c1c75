# file lists for make: every file a design JSON names, or its flow constraints
source [file join [file dirname [info script]] kit.tcl]
lassign $argv kind json
if {![file exists $json]} {
  exit
}
switch $kind {
  rtl {
    puts [dict get [read_design_json $json] files]
  }
  sdc {
    puts [design_sdc $json]
  }
}
