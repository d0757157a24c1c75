source flow/open.tcl
read_db $build/floorplan.odb

# well taps, 25 um apart, and end caps
set tap_cell TAPCELL_ASAP7_75t_[vt_tag [lindex $vt_list 0]]
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $row_halo -halo_width_y $row_halo

# supply nets on every cell, taps included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

source flow/$level/grid.tcl
pdngen
global_connect

write_db $build/power.odb
