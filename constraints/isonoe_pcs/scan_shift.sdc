set shift_period 10000

# clocks, every one from the tester
create_clock -name core -period $shift_period [get_ports core_clk]
for {set lane 0} {$lane < 8} {incr lane} {
  create_clock -name rx$lane -period $shift_period [get_ports rx${lane}_clk]
  create_clock -name tx$lane -period $shift_period [get_ports tx${lane}_clk]
}
create_clock -name mgmt -period $shift_period [get_ports mgmt_clk]
set_clock_uncertainty -setup [expr {0.03 * $shift_period}] [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation, and more on the SRAMs, whose model has a typical view only
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# the lanes' timing views give one clock-to-output for both checks: at FF it lies up to 7.5 ps (4%)
# over the routed lane's early path, and at SS up to 4.9 ps (1.4%) under its late one (r48). Their
# arcs get that much more derate. A flat session reads the lanes' netlists, with no view to match.
set lane_views [get_lib_cells -quiet */pcs_lane]
if {[llength $lane_views] > 0} {
  set_timing_derate -cell_delay -early 0.91 $lane_views
  set_timing_derate -cell_delay -late 1.07 $lane_views
}

# shift: every scan flop on its scan input. test_mode, which opens every gate through its test
# enable, is timed as a static input instead of being held at 1, because OpenSTA drops the rising
# arc of an ICG whose test enable is constant and would leave every gated register unclocked.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Only core and mgmt reach registers at this level. Ports on a lane clock (serdes pins, the lanes'
# rx and tx chains) meet no register here: a lane clock arrives at its die pin beside its data and is
# distributed inside the partition, so their budgets count from the clock at the die pin and are
# written with -clock alone, in both modes, as the limits read them.
source /opt/signoff/sdc.tcl
foreach clock {core mgmt} {
  set edge($clock) [at_mean_arrival $clock]
}

# every port 3 ns from the tester
set tester_budget 3000

# serdes pins, south edge
for {set lane 0} {$lane < 8} {incr lane} {
  set_input_delay -clock rx$lane -max $tester_budget [get_ports rx${lane}_data*]
  set_input_delay -clock rx$lane -min 0 [get_ports rx${lane}_data*]
  set_output_delay -clock tx$lane -max $tester_budget [get_ports "tx${lane}_data* tx${lane}_quiet"]
  set_output_delay -clock tx$lane -min 0 [get_ports "tx${lane}_data* tx${lane}_quiet"]
}

# fec and mac neighbor, north edge
set north_inputs [get_ports {fec_tx_data* fec_tx_valid fec_tx_lpi}]
set north_outputs [get_ports {fec_rx_data* fec_rx_valid fec_rx_start fec_rx_lpi fec_tx_start fec_tx_ready}]
set_input_delay {*}$edge(core) -max $tester_budget $north_inputs
set_input_delay {*}$edge(core) -min 0 $north_inputs
set_output_delay {*}$edge(core) -max $tester_budget $north_outputs
set_output_delay {*}$edge(core) -min 0 $north_outputs

# register port, west edge
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata* reg_error}]
set_input_delay {*}$edge(mgmt) -max $tester_budget $register_inputs
set_input_delay {*}$edge(mgmt) -min 0 $register_inputs
set_output_delay {*}$edge(mgmt) -max $tester_budget $register_outputs
set_output_delay {*}$edge(mgmt) -min 0 $register_outputs

# test mode, static during shift, reaching the gates of core and of every lane clock. Each lane
# counts its scan_mode budget from the mean arrival of each of its clocks; here a lane clock reaches
# no register, so its mean arrival is the die pin, and a flat view counts it from the lane's
# registers, as the lane does.
set_input_delay {*}$edge(core) -max $tester_budget -add_delay [get_ports test_mode]
set_input_delay {*}$edge(core) -min 0 -add_delay [get_ports test_mode]
foreach clock {rx0 rx1 rx2 rx3 rx4 rx5 rx6 rx7 tx0 tx1 tx2 tx3 tx4 tx5 tx6 tx7} {
  set reference [at_mean_arrival $clock]
  set_input_delay {*}$reference -max $tester_budget -add_delay [get_ports test_mode]
  set_input_delay {*}$reference -min 0 -add_delay [get_ports test_mode]
}

# scan chains: the top's own 0 to 14 core and 15 mgmt, then twelve a lane from 16
# (0 to 4 rx, 5 tx, 6 to 11 core)
# (numbered by the package's chain counts; the limits name the lanes' rx and tx chain ports by
# these numbers, so a change to the counts needs the limits changed first)
set scan_clocks {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend scan_clocks $chain core
}
lappend scan_clocks 15 mgmt
for {set lane 0} {$lane < 8} {incr lane} {
  set base [expr {16 + 12 * $lane}]
  foreach offset {0 1 2 3 4} { lappend scan_clocks [expr {$base + $offset}] rx$lane }
  lappend scan_clocks [expr {$base + 5}] tx$lane
  foreach offset {6 7 8 9 10 11} { lappend scan_clocks [expr {$base + $offset}] core }
}
foreach {chain clock} $scan_clocks {
  set reference [expr {[info exists edge($clock)] ? $edge($clock) : [list -clock $clock]}]
  set_input_delay {*}$reference -max $tester_budget [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$reference -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$reference -max $tester_budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$reference -min 0 [get_ports "scan_out\[$chain\]"]
}

source [file join [file dirname [info script]] crossings.sdc]
