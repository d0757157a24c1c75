#!/bin/bash
# scripts/check_timing_model.sh [SS TT FF]: one openroad session a corner, as the views are written
set -uo pipefail
cd "$(dirname "$0")/.."

corners=${*:-SS TT FF}
out=${OUT_DIR:-build/scripts/pcs_lane}
mkdir -p "$out"
passed=()
failed=()
for corner in $corners; do
  log=$out/timing_model_${corner,,}.log
  LEVEL=pcs_lane BUILD_DIR=${BUILD_DIR:-build/pcs_lane} THREADS=${THREADS:-2} CORNER=$corner \
    VIEWS_SDC=${VIEWS_SDC:-constraints/pcs_lane/views.sdc} ${CPUS:+taskset -c $CPUS} \
    openroad -exit -no_splash -no_init scripts/check_timing_model.tcl > "$log" 2>&1
  code=$?
  grep -v -e '^\[INFO ORD-0030\]' -e '^\[WARNING STA-1140\]' "$log"
  line=$(grep -E '^(PASS|FAIL)' "$log" | tail -1)
  if [ $code -eq 0 ] && [[ $line == PASS* ]]; then
    passed+=("$corner ${line##*, }")
  else
    failed+=("$corner ${line#FAIL timing model $corner: }")
    [ -n "$line" ] || failed[-1]="$corner exit $code, no result line, see $log"
  fi
done

if ((${#failed[@]})); then
  printf -v text '%s; ' "${failed[@]}"
  echo "FAIL timing model: ${text%; }"
  exit 1
fi
printf -v text '%s; ' "${passed[@]}"
echo "PASS timing model: ${text%; }"
