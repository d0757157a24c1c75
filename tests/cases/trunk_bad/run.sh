#!/usr/bin/env bash
# scripts/trunk_arrival.tcl must exit 1 on each: a database that does not exist, and the top with
# lane 0's gate behind four added buffers (slow_gate.tcl). DATABASE names the top to start from and
# may be a placed one with ESTIMATE=1.
set -uo pipefail
database=${DATABASE:-build/isonoe_pcs/final.odb}
status=0

DATABASE=build/trunk_dev/trunk_bad/missing.odb openroad -exit -no_splash -no_init scripts/trunk_arrival.tcl
result=$?
echo "missing database: exit $result"
[ $result -eq 1 ] || status=1

DATABASE=$database OUTPUT=build/trunk_dev/trunk_bad/slow_gate.odb \
  openroad -exit -no_splash -no_init tests/cases/trunk_bad/slow_gate.tcl || exit 2
DATABASE=build/trunk_dev/trunk_bad/slow_gate.odb openroad -exit -no_splash -no_init scripts/trunk_arrival.tcl
result=$?
echo "slow gate: exit $result"
[ $result -eq 1 ] || status=1
exit $status
