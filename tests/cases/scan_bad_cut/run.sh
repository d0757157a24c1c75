#!/usr/bin/env bash
# The shift simulation on a netlist with one chain link cut must exit 1, with chain 3 broken and the
# other eleven passing. Needs build/pcs_lane/scan.odb and its chain report.
set -uo pipefail
netlist=build/scan_shift/scan_bad_cut/pcs_lane.v
DATABASE=build/pcs_lane/scan.odb NETLIST=$netlist ${CPUS:+taskset -c $CPUS} \
  openroad -exit -no_splash -no_init tests/cases/scan_bad_cut/cut.tcl || exit 2
WORK=build/scan_shift/scan_bad_cut scripts/scan_shift.sh pcs_lane $netlist
