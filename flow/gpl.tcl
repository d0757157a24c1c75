source flow/open.tcl
load_stage power SS

# gate for continuous integration: unmatched constraints stopped the load above
set faults {}
if {![check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops \
        -generated_clocks > $build/check_setup.txt]} {
  lappend faults "check_setup: see $build/check_setup.txt"
}
lappend faults {*}[check_macros] {*}[check_supplies]
if {[llength $faults] > 0} {
  utl::error FLW 4 "the placed design is not ready:\n[join $faults \n]"
}

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_stage gpl
write_db $build/gpl.odb
