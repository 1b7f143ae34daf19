#!/bin/bash
# Usage: tests/scan/run_shift.sh ODB REPORT OUT
# Shifts through every chain of the stitched partition ODB, where it must
# print "SCAN PASS", then through copies with planted faults, each of which
# must print "SCAN FAIL". Anything else, a build error included, fails.
set -euo pipefail
odb=$1
report=$2
out=$3
rm -rf "$out"
mkdir -p "$out"

tests/scan/models.sh "$out/models"

# chain lengths
awk '/^ *[0-9]+ +[a-z]+ +[0-9]+ +(even|odd)/ {printf "%x\n", $3}' "$report" > "$out/lengths.hex"
chains=$(wc -l < "$out/lengths.hex")
longest=$(awk '/^ *[0-9]+ +[a-z]+ +[0-9]+ +(even|odd)/ {if ($3 > m) m = $3} END {print m}' "$report")
if [ "$chains" -eq 0 ]; then
  echo "scan: no chains in $report"
  exit 1
fi

run() {
  local fault=$1 log=$out/$2.log
  ODB=$odb NETLIST=$out/$2.v FAULT=$fault openroad -no_init -no_splash -exit tests/scan/netlist.tcl > "$out/$2.netlist.log" 2>&1 \
    || { echo "scan: netlist $2 failed, see $out/$2.netlist.log"; exit 1; }
  iverilog -g2012 -o "$out/$2.vvp" -s shift_tb -P shift_tb.CHAINS=$chains -P shift_tb.LONGEST=$longest \
    tests/scan/shift_tb.v "$out/$2.v" rtl/macros/*.v "$out"/models/*.v > "$log.build" 2>&1 \
    || { echo "scan: build $2 failed, see $log.build"; exit 1; }
  (cd "$out" && timeout 1800 vvp -n "$2.vvp" > "$2.log" 2>&1) || true
}

# design as stitched
# Every scan flop of the netlist must lie on a chain of the report.
run "" design
flops=$(grep -cE '^ *SDFH' "$out/design.v" || true)
stitched=$(awk '/^ *[0-9]+ +[a-z]+ +[0-9]+ +(even|odd)/ {sum += $3} END {print sum}' "$report")
if [ "$flops" -ne "$stitched" ]; then
  echo "scan: the netlist holds $flops scan flops and the chains $stitched"
  exit 1
fi
echo "scan: $flops scan flops in $chains chains of up to $longest"
grep -v "^VCD\|\$finish" "$out/design.log" | tail -4
if ! grep -q "^SCAN PASS" "$out/design.log"; then
  echo "scan: FAIL on the stitched netlist, see $out/design.log"
  exit 1
fi

# planted faults
for fault in swap cut invert; do
  run $fault $fault
  if grep -q "^SCAN FAIL" "$out/$fault.log"; then
    echo "scan: planted fault $fault found: $(grep -m1 '^chain' "$out/$fault.log")"
  else
    echo "scan: the planted fault $fault was not found, see $out/$fault.log"
    exit 1
  fi
done
