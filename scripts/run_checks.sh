#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

level=${1:-}
shift || true
case $level in
  pcs_lane) all="utilization slvt_share lane_clock gray_bounds timing_model" ;;
  isonoe_pcs) all="flat_timing_func_SS flat_timing_scan_shift_SS flat_timing_func_FF flat_timing_scan_shift_FF
    core_clock lane_clock utilization slvt_share idle_power gray_bounds scan_inputs port_buffers" ;;
  *) echo "usage: scripts/run_checks.sh pcs_lane|isonoe_pcs [check...]"; exit 2 ;;
esac
checks=${*:-$all}
out=${OUT_DIR:-build/scripts/$level}
jobs=${JOBS:-1}
mkdir -p "$out"
results=$out/results.txt

openroad_run() { openroad -exit -no_splash -no_init "$@"; }
sta_run() { sta -no_splash -exit "$@"; }

run_one() {
  local check=$1
  case $level:$check in
    isonoe_pcs:flat_timing_*)
      local setting=${check#flat_timing_}
      MODE=${setting%_*} CORNER=${setting##*_} WORK_DIR=$out sta_run scripts/flat_timing.tcl ;;
    isonoe_pcs:core_clock) CHECK=core WORK_DIR=$out sta_run scripts/clock_insertion.tcl ;;
    isonoe_pcs:lane_clock) CHECK=lane WORK_DIR=$out sta_run scripts/clock_insertion.tcl ;;
    pcs_lane:lane_clock) CHECK=lane LEVEL=pcs_lane sta_run scripts/clock_insertion.tcl ;;
    *:utilization) LEVEL=$level openroad_run scripts/utilization.tcl ;;
    isonoe_pcs:port_buffers) openroad_run scripts/port_buffers.tcl ;;
    *:slvt_share) LEVEL=$level openroad_run scripts/slvt_share.tcl ;;
    isonoe_pcs:idle_power)
      WORK_DIR=$out/power scripts/power_activity.sh &&
      ACTIVITY_DIR=$out/power WORK_DIR=$out sta_run scripts/idle_power.tcl ;;
    pcs_lane:gray_bounds)
      LEVEL=pcs_lane DATABASE=build/pcs_lane/final.odb SDC=constraints/pcs_lane/func.sdc \
        SPEF=build/pcs_lane/final_ss.spef openroad_run scripts/check_gray_bounds.tcl ;;
    isonoe_pcs:gray_bounds) FLAT=1 WORK_DIR=$out sta_run scripts/check_gray_bounds.tcl ;;
    isonoe_pcs:scan_inputs) sta_run scripts/check_scan_inputs.tcl ;;
    pcs_lane:timing_model) OUT_DIR=$out scripts/check_timing_model.sh ;;
    *) echo "FAIL: no check $check at $level"; return 1 ;;
  esac
}

# a check passes only on exit 0 with its own PASS line; anything else, a crash included, fails
record() {
  local check=$1 log=$out/$1.log start=$SECONDS
  run_one "$check" > "$log" 2>&1
  local code=$?
  local line
  line=$(grep -E '^(PASS|FAIL)' "$log" | tail -1)
  local text=${line#PASS }
  text=${text#FAIL }
  if [ $code -eq 0 ] && [[ $line == PASS* ]]; then
    echo "PASS $level $check $((SECONDS - start)) s: $text" > "$out/$check.result"
  else
    echo "FAIL $level $check $((SECONDS - start)) s: ${text:-exit $code, no result line, see $log}" > "$out/$check.result"
  fi
}

for check in $checks; do
  rm -f "$out/$check.result"
done
for check in $checks; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  record "$check" &
done
wait

for check in $checks; do
  cat "$out/$check.result" 2>/dev/null || echo "FAIL $level $check: no result"
done > "$results"
cat "$results"
! grep -q '^FAIL' "$results"
