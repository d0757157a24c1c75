# The placed partition with faults planted, which the floorplan check must report: settings at 65%
# utilization and routing to M6, a receive data pin moved to the north edge, two transmit data
# pins swapped, and a flop moved into the margin below the core.
# DATABASE=build/pcs_lane/gpl.odb openroad -exit -no_splash -no_init tests/cases/floorplan_bad/run.tcl
# must exit 1.

set ::level pcs_lane
set ::env(SETTINGS) [file join [file dirname [info script]] settings.tcl]
read_db $::env(DATABASE)
set block [ord::get_db_block]

proc pin_location {name} {
  set box [lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0]
  set unit [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  return [list [expr {([$box xMin] + [$box xMax]) / 2 / $unit}] [expr {([$box yMin] + [$box yMax]) / 2 / $unit}] \
            [expr {[$box getDX] / $unit}] [expr {[$box getDY] / $unit}]]
}

# receive data bit 5 to the north edge, above its place
lassign [pin_location {rx_data[5]}] x y width height
set top [expr {[[$block getDieArea] yMax] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
place_pin -pin_name {rx_data[5]} -layer M5 -location [list $x [expr {$top - $height / 2}]] -pin_size [list $width $height]

# transmit data bits 10 and 11 swapped
lassign [pin_location {tx_data[10]}] x10 y10 width height
lassign [pin_location {tx_data[11]}] x11 y11
place_pin -pin_name {tx_data[10]} -layer M5 -location [list $x11 $y11] -pin_size [list $width $height]
place_pin -pin_name {tx_data[11]} -layer M5 -location [list $x10 $y10] -pin_size [list $width $height]

# a flop into the margin row below the core
set flop [$block findInst {u_hunt/locked$_SDFFE_PP0P_}]
$flop setLocation [lindex [$flop getLocation] 0] 0

source scripts/check_floorplan.tcl
