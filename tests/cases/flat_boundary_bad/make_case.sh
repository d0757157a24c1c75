#!/bin/bash
# the lane's parasitics without its scan_in[4] port net: make_case.sh LANE_SPEF CASE_DIR
set -euo pipefail
cd "$(dirname "$0")/../../.."
lane_spef=$1
case=$2
mkdir -p "$case"

awk '
  /^\*PROGRAM / { $0 = "*PROGRAM \"tests/cases/flat_boundary_bad/make_case.sh\"" }
  /^\*D_NET / { held = $0 "\n"; inside = 1; drop = 0; next }
  inside && /^\*P scan_in\[4\] / { drop = 1 }
  inside { held = held $0 "\n" }
  inside && /^\*END/ { if (!drop) printf "%s", held; else removed++; inside = 0; next }
  !inside { print }
  END { if (removed != 1) { print "expected one scan_in[4] net, removed " removed > "/dev/stderr"; exit 1 } }
' "$lane_spef" > "$case/lane_without_scan_in_4.spef"
