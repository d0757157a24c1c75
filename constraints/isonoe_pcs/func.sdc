set core_period 941.176
set lane_period 1204.706
set mgmt_period 10000

# clocks
create_clock -name core -period $core_period [get_ports core_clk]
for {set lane 0} {$lane < 8} {incr lane} {
  create_clock -name rx$lane -period $lane_period [get_ports rx${lane}_clk]
  create_clock -name tx$lane -period $lane_period [get_ports tx${lane}_clk]
}
create_clock -name mgmt -period $mgmt_period [get_ports mgmt_clk]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks core]
set_clock_uncertainty -setup [expr {0.03 * $lane_period}] [get_clocks {rx* tx*}]
set_clock_uncertainty -setup [expr {0.03 * $mgmt_period}] [get_clocks mgmt]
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

# functional mode: test mode off, so the gates' test enables are not timed here
set_case_analysis 0 [get_ports test_mode]

# shift held off. The flow leaves scan_en free instead, under the bound set with the scan ports,
# so that shift paths get hold repair.
if {![info exists ::scan_free]} {
  set_case_analysis 0 [get_ports scan_en]

  # with shift off, a scan input reaches only the SI pins of scan flops whose SE comes from
  # scan_en through buffers (scripts/check_scan_inputs.tcl proves it on both netlists), so its
  # setup is timed in scan shift alone. Hold stays, as on every clocked port.
  set_false_path -setup -from [get_ports {scan_in[*]}]
}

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

# serdes pins, south edge
set serdes_budget 450
for {set lane 0} {$lane < 8} {incr lane} {
  set_input_delay -clock rx$lane -max $serdes_budget [get_ports rx${lane}_data*]
  set_input_delay -clock rx$lane -min 0 [get_ports rx${lane}_data*]
  set_output_delay -clock tx$lane -max $serdes_budget [get_ports "tx${lane}_data* tx${lane}_quiet"]
  set_output_delay -clock tx$lane -min 0 [get_ports "tx${lane}_data* tx${lane}_quiet"]
}

# fec and mac neighbor, north edge. The budget counts from the mean arrival at the port
# registers, which holds only while the neighbor's clock latency matches this block's.
set north_budget 470
set north_inputs [get_ports {fec_tx_data* fec_tx_valid fec_tx_lpi}]
set north_outputs [get_ports {fec_rx_data* fec_rx_valid fec_rx_start fec_rx_lpi fec_tx_start fec_tx_ready}]
set_input_delay {*}$edge(core) -max $north_budget $north_inputs
set_input_delay {*}$edge(core) -min 0 $north_inputs
set_output_delay {*}$edge(core) -max $north_budget $north_outputs
set_output_delay {*}$edge(core) -min 0 $north_outputs

# register port, west edge
set register_budget 4000
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata* reg_error}]
set_input_delay {*}$edge(mgmt) -max $register_budget $register_inputs
set_input_delay {*}$edge(mgmt) -min 0 $register_inputs
set_output_delay {*}$edge(mgmt) -max $register_budget $register_outputs
set_output_delay {*}$edge(mgmt) -min 0 $register_outputs

# scan chains at 30% of their clock's period: the top's own 0 to 14 core and 15 mgmt, then twelve
# a lane from 16 (0 to 4 rx, 5 tx, 6 to 11 core)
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
  set budget [expr {0.3 * [get_property [get_clocks $clock] period]}]
  set reference [expr {[info exists edge($clock)] ? $edge($clock) : [list -clock $clock]}]
  set_input_delay {*}$reference -max $budget [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$reference -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$reference -max $budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$reference -min 0 [get_ports "scan_out\[$chain\]"]
}

# the flow's free scan_en, launched on core and bounded on its data path wherever it lands, so
# that its core reference sets no edge pair with the lane clocks. scan_en only changes in scan
# shift, with every clock at 10 ns, so the bound and the input budget are scan shift's (10 ns and
# 3 ns); a core-period bound had the placer buffer a 5,000-pin net against 941 ps.
if {[info exists ::scan_free]} {
  set_input_delay {*}$edge(core) -max 3000 [get_ports scan_en]
  set_input_delay {*}$edge(core) -min 0 [get_ports scan_en]
  set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]
}

source [file join [file dirname [info script]] crossings.sdc]
