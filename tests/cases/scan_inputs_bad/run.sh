#!/bin/bash
# scripts/check_scan_inputs.tcl must exit 1 on each planted fault and name it
set -uo pipefail
cd "$(dirname "$0")/../../.."
lane_database=${LANE_DATABASE:-build/pcs_lane/final.odb}
top_database=${TOP_DATABASE:-build/isonoe_pcs/final.odb}
lane_netlist=${LANE_NETLIST:-build/pcs_lane/final.v}
top_netlist=${TOP_NETLIST:-build/isonoe_pcs/final.v}
case=${CASE_DIR:-build/scan_inputs_bad}
mkdir -p "$case"
status=0

plant() {
  local fault=$1 database=$2
  FAULT=$fault DATABASE=$database NETLIST=$case/$fault.v ${CPUS:+taskset -c $CPUS} \
    openroad -exit -no_splash -no_init tests/cases/scan_inputs_bad/plant.tcl > "$case/$fault.plant.log" 2>&1 ||
    { echo "$fault: could not be planted, see $case/$fault.plant.log"; exit 2; }
}

expect_failure() {
  local label=$1 lane=$2 top=$3 pattern=$4
  LANE_NETLIST=$lane TOP_NETLIST=$top ${CPUS:+taskset -c $CPUS} \
    sta -no_splash -exit scripts/check_scan_inputs.tcl > "$case/$label.log" 2>&1
  local result=$?
  local found=no
  grep -q -e "$pattern" "$case/$label.log" && found=yes
  echo "$label: exit $result, fault named: $found"
  [ $result -eq 1 ] && [ $found = yes ] || status=1
}

plant d_pin "$lane_database"
plant enable "$lane_database"
plant open_input "$top_database"
expect_failure d_pin "$case/d_pin.v" "$top_netlist" "/D (SDFH.*, which is not a scan input"
expect_failure enable "$case/enable.v" "$top_netlist" "/SI, whose SE is driven from port test_mode"
expect_failure open_input "$lane_netlist" "$case/open_input.v" "scan_in\[0\] reaches no scan flop"
expect_failure missing build/pcs_lane/missing.v "$top_netlist" "cannot read build/pcs_lane/missing.v"
exit $status
