#!/bin/bash
# bad timing models of the routed lane, made from its real views: make_case.sh BUILD_DIR CASE_DIR
set -euo pipefail
cd "$(dirname "$0")/../../.."
build=$1
case=$2
mark='comment : "tests/cases/timing_model_bad/make_case.sh";'
rm -rf "$case"
mkdir -p "$case"/missing "$case"/unparsed "$case"/fast_as_slow "$case"/shifted_hold "$case"/scan_sdc

# a constraint value that is no number
awk -v mark="$mark" '
  /^  comment / { $0 = "  " mark }
  /rise_constraint/ && !done { armed = 1 }
  armed && /values\(/ && !done { sub(/values\("[^"]*"\)/, "values(\"n/a\")"); done = 1 }
  { print }
' "$build/pcs_lane_ss.lib" > "$case/unparsed/pcs_lane_ss.lib"

# the fast model under the slow model's name and nominal conditions
grep -E '^ *nom_(voltage|temperature) ' "$build/pcs_lane_ss.lib" > "$case/ss_nominal.txt"
awk -v mark="$mark" -v nominal="$case/ss_nominal.txt" '
  BEGIN { while ((getline line < nominal) > 0) { split(line, words, " "); value[words[1]] = line } }
  /^library \(pcs_lane_ff\)/ { $0 = "library (pcs_lane_ss) {" }
  /^  comment / { $0 = "  " mark }
  /^ *nom_voltage / { $0 = value["nom_voltage"] }
  /^ *nom_temperature / { $0 = value["nom_temperature"] }
  { print }
' "$build/pcs_lane_ff.lib" > "$case/fast_as_slow/pcs_lane_ss.lib"

# the rising hold of lane_tx_valid 3 ps below its routed value, past the 2 ps tolerance
awk -v mark="$mark" '
  /^  comment / { $0 = "  " mark }
  /pin\("lane_tx_valid"\)/ { inside = 1 }
  inside && /timing_type : hold_rising/ { hold = 1 }
  inside && hold && /values\(/ && !done {
    match($0, /"[^"]*"/)
    value = substr($0, RSTART + 1, RLENGTH - 2)
    sub(/"[^"]*"/, "\"" sprintf("%.5f", value - 3.0) "\"")
    done = 1
  }
  { print }
' "$build/pcs_lane_ss.lib" > "$case/shifted_hold/pcs_lane_ss.lib"

# the slow model written by the flow's own script from the scan shift constraints
ln -s "$(realpath "$build/final.odb")" "$case/scan_sdc/final.odb"
ln -s "$(realpath "$build/final_ss.spef")" "$case/scan_sdc/final_ss.spef"
LEVEL=pcs_lane BUILD_DIR=$case/scan_sdc THREADS=${THREADS:-2} VIEWS_STAGE=final CORNER=SS \
  VIEWS_SDC=constraints/pcs_lane/scan_shift.sdc ${CPUS:+taskset -c $CPUS} \
  openroad -exit -no_splash -no_init flow/abstract.tcl > "$case/scan_sdc/abstract.log" 2>&1
