#!/bin/bash
# scripts/flat_timing.tcl must exit 1 on each case, naming the partly annotated drivers
set -uo pipefail
cd "$(dirname "$0")/../../.."
case=${CASE_DIR:-build/check_flat/flat_boundary_bad}
tests/cases/flat_boundary_bad/make_case.sh build/pcs_lane/final_ff.spef "$case" || exit 2
status=0

expect_failure() {
  local label=$1 pattern=$2
  shift 2
  env "$@" MODE=func CORNER=FF WORK_DIR=$case sta -no_splash -exit scripts/flat_timing.tcl \
    > "$case/$label.log" 2>&1
  local result=$?
  local found=no
  grep -q -e "$pattern" "$case/$label.log" && found=yes
  echo "$label: exit $result, fault named: $found"
  [ $result -eq 1 ] && [ $found = yes ] || status=1
}

expect_failure not_joined "^FAIL flat timing.*: [0-9]* drivers are partly annotated" BOUNDARY_SPEF=none
expect_failure lane_net_missing "^FAIL flat timing.*: 8 drivers are partly annotated, .*u_lane[0-7]/" \
  LANE_SPEF=$case/lane_without_scan_in_4.spef
exit $status
