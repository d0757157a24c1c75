#!/bin/bash
# scripts/check_timing_model.sh must exit 1 on each bad model that make_case.sh writes, and on the
# placed database's early views, each time naming the planted fault
set -uo pipefail
cd "$(dirname "$0")/../../.."
export BUILD_DIR=${BUILD_DIR:-build/pcs_lane}
case=${CASE_DIR:-build/check_model/timing_model_bad}
tests/cases/timing_model_bad/make_case.sh "$BUILD_DIR" "$case" || exit 2
status=0

expect_failure() {
  local label=$1 model_dir=$2 corner=$3 pattern=$4
  MODEL_DIR=$model_dir OUT_DIR=$case/$label scripts/check_timing_model.sh "$corner" > "$case/$label.log" 2>&1
  local result=$?
  local found=no
  grep -q -e "$pattern" "$case/$label.log" && found=yes
  echo "$label: exit $result, fault named: $found"
  [ $result -eq 1 ] && [ $found = yes ] || status=1
}

expect_failure missing "$case/missing" TT "cannot read $case/missing/pcs_lane_tt.lib"
expect_failure unparsed "$case/unparsed" SS "holds 'n/a', not a number"
expect_failure fast_as_slow "$case/fast_as_slow" SS "latency_max core_clk rise to core_clk: model"
expect_failure shifted_hold "$case/shifted_hold" SS "hold lane_tx_valid rise to core_clk: model"
expect_failure scan_sdc "$case/scan_sdc" SS "routed timing has no path\|the model has no arc"
expect_failure place_views "$BUILD_DIR/place_views" SS "latency_min core_clk rise to core_clk: model"
exit $status
