#!/usr/bin/env bash
# usage: scripts/four_state.sh [PATCH...]
# Builds the top's RTL with Icarus and runs tb/four_state_tb.sv; fails when a control output is
# unknown after reset or when anything cannot be built. Patches, if given, are applied to a copy of
# the RTL first. CPUS (taskset list) pins the run.
set -uo pipefail

cd "$(dirname "$0")/.."
pin=${CPUS:+taskset -c $CPUS}
kit_cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
name=rtl
[ $# -gt 0 ] && name=$(basename "$1" .patch)
work=build/four_state/$name

fail() {
  echo "FOUR-STATE FAIL: $*"
  exit 1
}

command -v iverilog > /dev/null || fail "iverilog is not installed"
command -v vvp > /dev/null || fail "vvp is not installed"
[ -f "$kit_cells" ] || fail "no kit cell model $kit_cells"
rm -rf "$work"
mkdir -p "$work/src" || fail "cannot create $work"

# a copy of the RTL, patched if asked
cp -r rtl "$work/src/" || fail "cannot copy rtl"
for patch in "$@"; do
  [ -f "$patch" ] || fail "no patch $patch"
  patch -d "$work/src" -p1 --quiet --batch < "$patch" || fail "$patch does not apply"
done

# Icarus has no 'inside' yet: each set membership on a constant list becomes an OR of equalities,
# which gives the same four-state result
python3 - "$work/src" << 'EOF' || fail "cannot rewrite inside expressions"
import pathlib, re, sys
pattern = re.compile(r"([\w.\[\]]+)\s+inside\s*\{([^}]*)\}")
def expand(match):
    subject = match.group(1)
    items = [item.strip() for item in match.group(2).split(",")]
    return "(" + " || ".join(f"({subject} == {item})" for item in items) + ")"
for path in pathlib.Path(sys.argv[1]).rglob("*.sv"):
    text = path.read_text()
    rewritten = pattern.sub(expand, text)
    if rewritten != text:
        path.write_text(rewritten)
        print(f"inside rewritten in {path}")
EOF

# the kit's clock gate with its timing checks left out: Icarus cannot read the specify block, and
# without it the delayed inputs are the pins themselves
awk '/^primitive altos_latch/ {found = 1} found {print} found && /^endprimitive/ {exit}' "$kit_cells" > "$work/cells.v"
awk '/^module ICGx1_ASAP7_75t_R /,/^endmodule/' "$kit_cells" |
  sed '/specify/,/endspecify/d' |
  sed 's/^\twire delayed_ENA, delayed_SE, delayed_CLK;/\twire delayed_ENA = ENA, delayed_SE = SE, delayed_CLK = CLK;/' >> "$work/cells.v"
grep -q "delayed_CLK = CLK" "$work/cells.v" || fail "the kit's ICGx1_ASAP7_75t_R model has changed"

files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") ||
  fail "cannot read design.json"
sources=()
for file in $files; do
  sources+=("$work/src/$file")
done

$pin iverilog -g2012 -o "$work/sim" -s four_state_tb "$work/cells.v" "${sources[@]}" tb/four_state_tb.sv \
  > "$work/build.log" 2>&1
status=$?
cat "$work/build.log"
[ $status -eq 0 ] || fail "iverilog could not build the RTL (see $work/build.log)"

$pin vvp -n "$work/sim" > "$work/run.log" 2>&1
status=$?
grep -v '^VCD' "$work/run.log"
[ $status -eq 0 ] || fail "vvp ended with status $status"
grep -qx "FOUR-STATE PASS" "$work/run.log" || fail "see $work/run.log"
