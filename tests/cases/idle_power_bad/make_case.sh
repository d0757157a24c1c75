#!/bin/bash
# activity for scripts/idle_power.tcl in which the quiet run is the workload itself, so the idle
# figure is 100% of full load and the check must fail: make_case.sh ACTIVITY_DIR CASE_DIR
set -euo pipefail
source=$1
case=$2
mkdir -p "$case"
for test in quiet workload; do
  ln -sf "$(realpath "$source/workload.saif")" "$case/$test.saif"
  cp "$source/workload.window" "$case/$test.window"
done
