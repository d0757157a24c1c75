#!/usr/bin/env bash
# usage: tests/tx_levels/run.sh [COMMIT], COMMIT giving the RTL in place of the checkout's
set -uo pipefail

cd "$(dirname "$0")/../.."
work=${WORK_DIR:-build/tx_levels}
commit=${1:-}

fail() {
  echo "TX LEVELS FAIL: $*"
  exit 1
}

command -v verilator > /dev/null || fail "verilator is not installed"
rm -rf "$work"
mkdir -p "$work/src" || fail "cannot create $work"

# the design's files from the checkout, or rtl/ and design.json of the given commit
if [ -n "$commit" ]; then
  git archive "$commit" rtl design.json | tar -x -C "$work/src" || fail "cannot export the RTL of $commit"
else
  cp -r rtl design.json "$work/src/" || fail "cannot copy rtl"
fi
files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$work/src/design.json") ||
  fail "cannot read design.json"
sources=()
for file in $files; do
  sources+=("$work/src/$file")
done

# built as the sign-off bench builds it, with the monitor as a second top
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-MULTITOP -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$work/obj" --cc --main --exe \
  --prefix Vlevels -o levels --x-initial unique --x-assign unique --output-groups 1 --output-split-cfuncs 1000 \
  scripts/power_cells.sv "${sources[@]}" model/isonoe_model_pkg.sv tb/isonoe_pcs_tb.sv \
  tests/tx_levels/tx_level_monitor.sv > "$work/verilate.log" 2>&1 ||
  { grep -A5 %Error "$work/verilate.log" | head -20; fail "verilator could not build the bench"; }
make -s -C "$work/obj" -f Vlevels.mk -j 1 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= > "$work/make.log" 2>&1 ||
  { tail -20 "$work/make.log"; fail "the bench did not compile"; }

# tx phase sets (base, step in ns); the first is the bench's own
phase_sets=(
  "0.52 0.113"
  "0.30 0.131"
  "0.41 0.071"
  "0.63 0.097"
  "0.77 0.053"
  "0.35 0.149"
  "0.90 0.043"
  "0.47 0.089"
  "0.58 0.121"
)
tests=(resets lowpower)
period=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")

for set in "${!phase_sets[@]}"; do
  read -r base step <<< "${phase_sets[$set]}"
  for test in "${tests[@]}"; do
    log="$work/set$set.$test.log"
    prlimit --fsize=50000000 --core=0 --stack=1000000000 "$work/obj/levels" +verilator+seed+1 +test=$test \
      +tx_phase_base=$base +tx_phase_step=$step +period_ns=$period > "$log" 2>&1
    echo "RUN EXIT $?" >> "$log"
  done
done

# One line a restart, then the figures a set and overall. A restart's move counts only with a block
# of reads after it, and the least level before only from segments that no restart began.
block_words=$(awk '/localparam int BLOCK_WORDS *=/ {gsub(/;/, ""); print $NF}' rtl/isonoe_pkg.sv)
[ -n "$block_words" ] || fail "no BLOCK_WORDS in rtl/isonoe_pkg.sv"
awk -v sets=${#phase_sets[@]} -v tests="${tests[*]}" -v work="$work" -v block=$block_words \
    -v phases="$(printf '%s,' "${phase_sets[@]}")" '
  BEGIN {
    split(tests, names, " ")
    split(phases, phase, ",")
    status = 0
  }
  function field(line, key,   i, count, parts, pair) {
    count = split(line, parts, " ")
    for (i = 1; i <= count; i++) {
      split(parts[i], pair, "=")
      if (pair[1] == key) return pair[2]
    }
    missing = missing " " key
    return ""
  }
  function problem(text) {
    print "  " text
    status = 1
  }
  END {
    for (set = 0; set < sets; set++) {
      printf "set %d, tx phases %s ns + lane x %s ns\n", set, substr(phase[set + 1], 1, index(phase[set + 1], " ") - 1),
        substr(phase[set + 1], index(phase[set + 1], " ") + 1)
      for (t = 1; t in names; t++) {
        log_file = work "/set" set "." names[t] ".log"
        ended = 0; passed = 0; failures = 0; seen = 0; missing = ""
        while ((getline line < log_file) > 0) {
          if (line ~ /BENCH FAIL|%Error|Assertion failed/) failures++
          if (line ~ /BENCH FAIL.*(LANE_TX_COUNTS|underflowed|register [1-8]0c reads)/) tx_counts[set]++
          if (line ~ /^BENCH PASS/) passed = 1
          if (line ~ /^RUN EXIT / && line != "RUN EXIT 0") failures++
          if (line ~ /^TX_LEVEL end /) ended = 1
          if (line ~ /^TX_LEVEL underflow /) print "  " line
          if (line ~ /^TX_LEVEL lane=/) under[set] += field(line, "underflows")
          if (line !~ /^TX_LEVEL restart /) continue
          seen++
          count[set]++
          printf "  %-8s lane %s reset at %8.1f ns:", names[t], field(line, "lane"), field(line, "reset_ns")
          before = field(line, "before_relative"); after = field(line, "after_relative")
          before_least = field(line, "before_least"); after_least = field(line, "after_least")
          if (field(line, "before_reads") > 0) {
            printf " before %+.2f (%d reads, least %d)", before, field(line, "before_reads"), before_least
            if (field(line, "before_rejoin") == 0 && (!(set in least_before) || before_least < least_before[set]))
              least_before[set] = before_least
          } else {
            printf " no data read before"
          }
          if (field(line, "rejoined") == 0 || field(line, "after_reads") == 0) {
            printf ", rejoined in quiet\n"
            short[set]++
            continue
          }
          printf ", after %+.2f (%d reads, least %d)", after, field(line, "after_reads"), after_least
          if (!(set in least_after) || after_least < least_after[set]) least_after[set] = after_least
          if (field(line, "before_reads") == 0 || field(line, "after_reads") < block) {
            printf "\n"
            short[set]++
            continue
          }
          moved = after - before
          printf ", moved %+.2f\n", moved
          measured[set]++
          if (moved < 0) moved = -moved
          if (!(set in worst) || moved > worst[set]) worst[set] = moved
        }
        close(log_file)
        if (missing != "") problem(sprintf("%s: unparsed TX_LEVEL line, no%s", log_file, missing))
        if (!ended) problem(sprintf("%s: no TX_LEVEL end line", log_file))
        if (!passed || failures) problem(sprintf("%s: the bench did not pass", log_file))
        if (!seen) problem(sprintf("%s: no tx reset of one lane in traffic", log_file))
      }
    }

    print ""
    print "set  restarts  in figures  moved at most  least after  least before  underflows  LANE_TX_COUNTS fails"
    all_worst = -1; all_after = 99; all_before = 99
    for (set = 0; set < sets; set++) {
      if (!(set in worst) || !(set in least_after) || !(set in least_before)) {
        problem(sprintf("set %d: no restart with a block of reads on both sides", set))
        continue
      }
      printf "%3d  %8d  %10d  %13.2f  %11d  %12d  %10d  %d\n", set, count[set], measured[set], worst[set],
        least_after[set], least_before[set], under[set], tx_counts[set]
      if (worst[set] > all_worst) all_worst = worst[set]
      if (least_after[set] < all_after) all_after = least_after[set]
      if (least_before[set] < all_before) all_before = least_before[set]
      all_count += count[set]; all_measured += measured[set]; all_under += under[set]; all_counts += tx_counts[set]
    }
    printf "all  %8d  %10d  %13.2f  %11d  %12d  %10d  %d\n", all_count, all_measured, all_worst, all_after,
      all_before, all_under, all_counts
    if (all_under > 0 || all_counts > 0) problem("a lane underflowed")
    print (status ? "TX LEVELS FAIL" : "TX LEVELS PASS")
    exit status
  }' /dev/null
