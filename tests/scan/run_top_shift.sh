#!/bin/bash
# Usage: tests/scan/run_top_shift.sh ODB REPORT OUT
# Shifts through the top's RTL with the stitched partition ODB in all six
# places, on the three staggered shift clocks from scan_clk, where it must
# print "TOP SCAN PASS", then through a copy of the RTL with the planted
# fault wrong_group.patch, where it must print "TOP SCAN FAIL". Anything
# else, a build error included, fails.
set -euo pipefail
odb=$1
report=$2
out=$3
patch_file=$(realpath tests/scan/wrong_group.patch)
ports=$(sed -nE 's/.*input +wire +\[([0-9]+):0\] +scan_in.*/\1/p' rtl/top/bcjr_top.v)
rm -rf "$out"
mkdir -p "$out"

tests/scan/models.sh "$out/models"
awk '/^ *[0-9]+ +[a-z]+ +[0-9]+ +(even|odd)/ {printf "%x\n", $3}' "$report" > "$out/lengths.hex"
chains=$(wc -l < "$out/lengths.hex")
longest=$(awk '/^ *[0-9]+ +[a-z]+ +[0-9]+ +(even|odd)/ {if ($3 > m) m = $3} END {print m}' "$report")

ODB=$odb NETLIST=$out/bcjr_part.v openroad -no_init -no_splash -exit tests/scan/netlist.tcl > "$out/netlist.log" 2>&1 \
  || { echo "top scan: netlist failed, see $out/netlist.log"; exit 1; }

run() {
  local rtl=$1 name=$2
  iverilog -g2012 -o "$out/$name.vvp" -s top_shift_tb -P top_shift_tb.PORTS=$((ports + 1)) -P top_shift_tb.PART_CHAINS=$chains -P top_shift_tb.LONGEST=$longest \
    tests/scan/top_shift_tb.v $rtl/top/*.v $rtl/lib/*.v "$out/bcjr_part.v" rtl/macros/*.v "$out"/models/*.v > "$out/$name.log.build" 2>&1 \
    || { echo "top scan: build $name failed, see $out/$name.log.build"; exit 1; }
  (cd "$out" && timeout 3600 vvp -n "$name.vvp" > "$name.log" 2>&1) || true
}

# design as it is
run rtl design
grep -v "^VCD\|\$finish" "$out/design.log" | tail -2
if ! grep -q "^TOP SCAN PASS" "$out/design.log"; then
  echo "top scan: FAIL, see $out/design.log"
  exit 1
fi

# planted fault
mkdir -p "$out/copy"
cp -r rtl "$out/copy/"
(cd "$out/copy" && patch -p1 -s < "$patch_file")
run "$out/copy/rtl" fault
if grep -q "^TOP SCAN FAIL" "$out/fault.log"; then
  echo "top scan: planted fault found: $(grep -m1 '^partition' "$out/fault.log")"
else
  echo "top scan: the planted fault was not found, see $out/fault.log"
  exit 1
fi
