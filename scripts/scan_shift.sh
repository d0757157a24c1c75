#!/usr/bin/env bash
# usage: scripts/scan_shift.sh pcs_lane|isonoe_pcs [NETLIST [LANE_NETLIST]]
# Without a netlist the level's final.v is taken, or one written from its scan.odb where that is
# newer, since the chain report comes from the scan stage. At the top the lane netlist is linked into
# every partition, so the lanes' chains are shifted from the top's ports.
# THREADS (2), CPUS, BUILD_ROOT (build) and WORK (build/scan_shift/LEVEL) may be set.
set -uo pipefail

level=${1:-}
netlist=${2:-}
lane_netlist=${3:-}
threads=${THREADS:-2}
pin=${CPUS:+taskset -c $CPUS}
kit=${FLOW_HOME:-}/platforms/asap7
root=${BUILD_ROOT:-build}
work=${WORK:-build/scan_shift/$level}

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}

case $level in
  pcs_lane) bench=scan_shift_lane ;;
  isonoe_pcs) bench=scan_shift_top ;;
  *) fail "level '$level' is neither pcs_lane nor isonoe_pcs" ;;
esac
[ -d "$kit/lib/NLDM" ] || fail "no kit Liberty under $kit"
mkdir -p "$work" || fail "cannot create $work"

# the level's netlist: the given one, the final one, or one written from the stitched database
resolve_netlist() {
  local name=$1 given=$2
  if [ -n "$given" ]; then
    [ -f "$given" ] || fail "$given does not exist"
    resolved=$given
  elif [ -f "$root/$name/final.v" ] && ! [ "$root/$name/scan.odb" -nt "$root/$name/final.v" ]; then
    resolved=$root/$name/final.v
  elif [ -f "$root/$name/scan.odb" ]; then
    resolved=$work/$name.v
    echo "read_db $root/$name/scan.odb; write_verilog $resolved" > "$work/write_$name.tcl"
    $pin openroad -exit -no_splash -no_init "$work/write_$name.tcl" > "$work/write_$name.log" 2>&1 ||
      fail "cannot write a netlist from $root/$name/scan.odb (see $work/write_$name.log)"
  else
    fail "neither $root/$name/final.v nor $root/$name/scan.odb exists"
  fi
  echo "$name netlist: $resolved"
}

resolve_netlist "$level" "$netlist"
netlists=("$resolved")
if [ "$level" = isonoe_pcs ]; then
  resolve_netlist pcs_lane "$lane_netlist"
  netlists+=("$resolved" rtl/macros/fakeregfile_128x64.sv)
fi

# expected lengths from the chain reports: chain, clock, flops; the lanes' chains follow the top's
for report in $root/$level/scan_chains.txt $root/pcs_lane/scan_chains.txt; do
  [ -f "$report" ] || fail "no chain report $report"
done
chains_of() {
  awk '/^[0-9]+ +[a-z0-9]+ +[0-9]+ /{print $1, $2, $3}' "$root/$1/scan_chains.txt"
}
if [ "$level" = pcs_lane ]; then
  chains_of pcs_lane > "$work/lengths.txt"
else
  chains_of isonoe_pcs > "$work/lengths.txt"
  own=$(wc -l < "$work/lengths.txt")
  lane_chains=$(chains_of pcs_lane)
  per_lane=$(echo "$lane_chains" | wc -l)
  for lane in 0 1 2 3 4 5 6 7; do
    echo "$lane_chains" | awk -v base=$((own + lane * per_lane)) -v lane=$lane \
      '{name = ($2 == "core") ? $2 : $2 lane; print base + $1, name, $3}' >> "$work/lengths.txt"
  done
fi

# cell functions from the kit's Liberty, the clock gate from its own model, physical cells empty
models=build/scan_shift/cells.v
if [ ! -s "$models" ]; then
  libraries=()
  for vt in LVT RVT SLVT; do
    for group in AO INVBUF OA SIMPLE; do
      libraries+=($kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib.gz)
    done
    libraries+=($kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib)
  done
  TMPDIR=/tmp $pin yosys -q -p "read_liberty -ignore_miss_func ${libraries[*]}; write_verilog -noattr $models.new" \
    > build/scan_shift/cells.log 2>&1 || fail "yosys cannot read the kit's Liberty (see build/scan_shift/cells.log)"
  {
    for vt in L R SL; do
      for gate in $(grep -ho 'cell *(ICG[^)]*)' $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_TT_nldm_220123.lib |
                    sed 's/cell *(\(.*\))/\1/'); do
        echo "module $gate(input CLK, input ENA, input SE, output GCLK);"
        echo "  scan_shift_icg latch(.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));"
        echo "endmodule"
      done
      for cell in $(grep -ho '^MACRO \(TAPCELL\|FILLER\|DECAP\)[A-Za-z0-9_]*' $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef |
                    sed 's/^MACRO //'); do
        echo "module $cell(); endmodule"
      done
    done
  } >> "$models.new"
  mv "$models.new" "$models"
fi

# build and run
rm -rf "$work/obj"
$pin verilator --binary --timing -j "$threads" --top-module $bench --Mdir "$work/obj" -Wno-fatal -Wno-lint \
  -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-PINMISSING rtl/isonoe_pkg.sv "$models" \
  scripts/scan_shift_cells.sv scripts/scan_shift_check.sv scripts/$bench.sv "${netlists[@]}" \
  > "$work/build.log" 2>&1 || fail "verilator cannot build the shift (see $work/build.log)"
$pin "$work/obj/V$bench" +lengths="$work/lengths.txt" 2>&1 | tee "$work/shift.log"
grep -q '^SCAN SHIFT PASS' "$work/shift.log" || {
  grep -q '^SCAN SHIFT FAIL' "$work/shift.log" || echo "SCAN SHIFT FAIL: the simulation ended without a verdict"
  exit 1
}
