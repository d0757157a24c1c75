#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."
work=${WORK_DIR:-build/scripts/power}
mkdir -p "$work"

files=$(python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))")
verilator --timing --timescale 1ns/1ps --trace-saif -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --Mdir "$work/obj" --cc --main --exe --prefix Vtrace \
  --top-module power_trace -o trace --x-initial unique --x-assign unique \
  scripts/power_cells.sv $files scripts/power_trace.sv > "$work/verilate.log" 2>&1 \
  || { grep -A5 %Error "$work/verilate.log" | head -20; echo "FAIL: verilator"; exit 1; }
make -s -C "$work/obj" -f Vtrace.mk -j 2 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= > "$work/make.log" 2>&1 \
  || { tail -20 "$work/make.log"; echo "FAIL: build"; exit 1; }

# each test once for the window that it prints, then again with the trace over that window
for test in quiet workload; do
  case $test in
    quiet) window=quiet ;;
    workload) window=load ;;
  esac
  "$work/obj/trace" +verilator+seed+1 +test=$test > "$work/$test.log" 2>&1
  grep -q "BENCH PASS" "$work/$test.log" || { echo "FAIL: $test run did not pass"; exit 1; }
  from=$(awk -v key="${window}_from_ns" '$1 == "FIGURE" && $2 == key {print $3}' "$work/$test.log")
  to=$(awk -v key="${window}_to_ns" '$1 == "FIGURE" && $2 == key {print $3}' "$work/$test.log")
  [ -n "$from" ] && [ -n "$to" ] || { echo "FAIL: $test run printed no ${window}_from_ns and ${window}_to_ns"; exit 1; }
  "$work/obj/trace" +verilator+seed+1 +test=$test +trace_from_ns=$from +trace_to_ns=$to \
    +trace_file="$work/$test.saif" > "$work/$test.trace.log" 2>&1
  end=$(awk '$1 == "TRACE" {print $6}' "$work/$test.trace.log")
  [ -n "$end" ] && awk -v end="$end" -v to="$to" 'BEGIN {exit !(end >= to - 0.5)}' \
    || { echo "FAIL: $test trace ended at ${end:-no time}, before $to ns"; exit 1; }

  echo "$from $end" > "$work/$test.window"
  echo "$test: window $from to $end ns, $work/$test.saif"
done
