#!/bin/bash
# Spare stage routing in rounds: a round that finds held nets in the way of
# a tie net asks for another, with those nets left to the router.
# Usage: flow/spare/route.sh OUT_DIR (LEVEL_DIR and THREADS from the caller)
set -euo pipefail
out=$1
rm -f "$out/5_eco.odb"
[ -n "${SPARE_ROUTE_RESUME:-}" ] || rm -f "$out/spare_route_free.txt"
for round in 1 2 3 4; do
  OUT_DIR=$out openroad -no_init -no_splash -exit -threads "$THREADS" flow/spare/route.tcl -log "$out/logs/5_2_route_$round.log"
  [ -f "$out/spare_route_again" ] || break
done
test -f "$out/5_eco.odb" || { echo "spare route: no routed database after $round rounds"; exit 1; }
echo "rounds $round" >> "$out/reports/spare_route.rpt"
