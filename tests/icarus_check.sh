#!/bin/bash
# Usage: tests/icarus_check.sh NAME TESTBENCH TOP PATCH WORD
# Runs an own Icarus check on the RTL, where it must print "WORD PASS", then
# on a copy of the RTL with the planted fault PATCH, where it must print
# "WORD FAIL". Anything else, a build error included, fails.
set -euo pipefail
name=$1
bench=$2
top=$3
patch_file=$(realpath "$4")
word=$5
root=$(pwd)
out=build/$name
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
models="$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v $cells/asap7sc7p5t_AO_RVT_TT_201020.v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v $cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
rm -rf "$out"
mkdir -p "$out/copy"

run() {
  local rtl=$1 log=$2
  iverilog -g2012 -o "$out/sim.vvp" -s "$top" "$bench" $rtl/lib/*.v $rtl/part/*.v $rtl/top/*.v rtl/macros/*.v $models \
    > "$log.build" 2>&1 || { echo "$name: build failed, see $log.build"; exit 1; }
  timeout 600 vvp -n "$out/sim.vvp" > "$log" 2>&1 || true
}

# design as it is
run rtl "$out/design.log"
grep -v "^VCD\|\$finish" "$out/design.log" | tail -8
if ! grep -q "^$word PASS" "$out/design.log"; then
  echo "$name: FAIL on the design, see $out/design.log"
  exit 1
fi

# planted fault
cp -r rtl "$out/copy/"
(cd "$out/copy" && patch -p1 -s < "$patch_file")
run "$out/copy/rtl" "$out/fault.log"
if grep -q "^$word FAIL" "$out/fault.log"; then
  echo "$name: planted fault found ($(head -1 "$patch_file"))"
else
  echo "$name: the planted fault was not found, see $out/fault.log"
  exit 1
fi
cd "$root"
