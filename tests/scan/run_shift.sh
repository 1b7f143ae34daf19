#!/bin/bash
# Usage: tests/scan/run_shift.sh ODB REPORT OUT
# Shifts through every chain of the stitched or routed partition ODB, where
# it must print "SCAN PASS", then through copies with planted faults, each
# of which must print "SCAN FAIL". Anything else, a build error included,
# fails.
set -euo pipefail
odb=$1
report=$2
out=$3
for file in "$odb" "$report"; do
  if [ ! -f "$file" ]; then
    echo "scan: FAIL, $file is missing"
    exit 1
  fi
done
rm -rf "$out"
mkdir -p "$out"

tests/scan/models.sh "$out/models"

# chain lengths
chain_line='^ *[0-9]+ +[a-z]+ +[0-9]+ +(even|odd)'
awk "/$chain_line/ {printf \"%x\\n\", \$3}" "$report" > "$out/lengths.hex"
chains=$(wc -l < "$out/lengths.hex")
longest=$(awk "/$chain_line/ {if (\$3 > m) m = \$3} END {print m + 0}" "$report")
if [ "$chains" -eq 0 ]; then
  echo "scan: FAIL, no chains in $report"
  exit 1
fi

# Each run writes its netlist and simulates it. The runs go in parallel.
run() {
  local fault=$1 name=$2
  ODB=$odb NETLIST=$out/$name.v HEADS=$out/$name.heads FAULT=$fault \
    openroad -no_init -no_splash -exit -threads 4 tests/scan/netlist.tcl > "$out/$name.netlist.log" 2>&1 \
    || { echo "netlist failed, see $name.netlist.log" > "$out/$name.log"; return; }
  iverilog -g2012 -o "$out/$name.vvp" -s shift_tb -P shift_tb.CHAINS=$chains -P shift_tb.LONGEST=$longest \
    tests/scan/shift_tb.v "$out/$name.v" rtl/macros/*.v "$out"/models/*.v > "$out/$name.log.build" 2>&1 \
    || { echo "build failed, see $name.log.build" > "$out/$name.log"; return; }
  (cd "$out" && timeout 900 vvp -n "$name.vvp" > "$name.log" 2>&1) || true
}

faults="swap cut invert"
run "" design &
for fault in $faults; do
  run $fault $fault &
done
wait

# design as stitched
# Every scan flop of the netlist must lie on a chain of the report. Tied
# spare flops (spare_*) are left out of the count, since they lie on no
# chain; the chain check shows that each of them is tied. A spare flop put
# on a chain would make the chains longer than the count, and fail.
flops=$(grep -E '^ *SDFH' "$out/design.v" | grep -cv ' spare_c' || true)
stitched=$(awk "/$chain_line/ {sum += \$3} END {print sum + 0}" "$report")
if [ "$flops" -ne "$stitched" ]; then
  echo "scan: FAIL, the netlist holds $flops scan flops and the chains $stitched"
  exit 1
fi
echo "scan: $flops scan flops in $chains chains of up to $longest"
grep -v "^VCD\|\$finish" "$out/design.log" | tail -3
if ! grep -q "^SCAN PASS" "$out/design.log"; then
  echo "scan: FAIL on the stitched netlist, see $out/design.log"
  exit 1
fi

# planted faults
for fault in $faults; do
  if grep -q "^SCAN FAIL" "$out/$fault.log"; then
    echo "scan: planted fault $fault found: $(grep -m1 '^chain' "$out/$fault.log")"
  else
    echo "scan: the planted fault $fault was not found, see $out/$fault.log"
    exit 1
  fi
done
