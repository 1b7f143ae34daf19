#!/bin/bash
# SRAM enables held off in shift, on the RTL and on a planted fault
set -euo pipefail
out=build/sram_shift
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
rm -rf "$out"
mkdir -p "$out"

# Built with Verilator as tests/shift_order builds the testbench, with the
# monitor as a second top module. Only the shift_clock run of the testbench
# raises scan_en.
run() {
  local rtl=$1 name=$2
  verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-MULTITOP -DFUNCTIONAL -DUNIT_DELAY= \
    --Mdir "$out/$name" --cc --main --exe --prefix Vbench -o bench \
    --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 -Itb \
    tb/bcjr_tb.sv tests/sram_shift/sram_shift_monitor.sv \
    $rtl/lib/*.v $rtl/part/*.v $rtl/top/*.v $rtl/macros/*.v \
    -v "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" -v "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
    -v "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" -v "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
    > "$out/$name.build.log" 2>&1 || { echo "sram_shift: build failed, see $out/$name.build.log"; exit 1; }
  make -s -C "$out/$name" -f Vbench.mk -j "${THREADS:-4}" OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
    >> "$out/$name.build.log" 2>&1 || { echo "sram_shift: build failed, see $out/$name.build.log"; exit 1; }
  timeout 600 "$out/$name/bench" +verilator+seed+1 +test=shift_clock +period_ns=1.111 > "$out/$name.log" 2>&1 || true
}

# A pass needs both the testbench's and the monitor's pass line, the
# latter with at least one shift cycle.
passed() {
  grep -q '^BENCH PASS' "$1" && grep -Eq '^SRAM SHIFT PASS: [1-9][0-9]* shift cycles, [1-9][0-9]* macro edges' "$1"
}

# design as it is
run rtl design
grep '^BENCH \|^SRAM SHIFT' "$out/design.log" || true
if ! passed "$out/design.log"; then
  echo "sram_shift: FAIL on the design, see $out/design.log"
  exit 1
fi

# planted fault
fault="wen_in of u_macro1 in bcjr_ram_128x192 without the scan_en term"
mkdir -p "$out/copy"
cp -r rtl "$out/copy/"
sed -i '/u_macro1 (/,/);/ s/(write_enable)/(write_en)/' "$out/copy/rtl/lib/bcjr_ram_128x192.v"
removed=$(diff -r rtl "$out/copy/rtl" | grep -c '^<' || true)
added=$(diff -r rtl "$out/copy/rtl" | grep -c '^>' || true)
if [ "$removed" != 1 ] || [ "$added" != 1 ] \
  || ! sed -n '/u_macro1 (/,/);/p' "$out/copy/rtl/lib/bcjr_ram_128x192.v" | grep -q '\.wen_in *(write_en)'; then
  echo "sram_shift: the planted fault did not change exactly one line of u_macro1"
  diff -r rtl "$out/copy/rtl" || true
  exit 1
fi
run "$out/copy/rtl" fault
if grep -q '^SRAM SHIFT FAIL' "$out/fault.log"; then
  echo "sram_shift: planted fault found ($fault)"
  grep '^SRAM SHIFT FAIL' "$out/fault.log"
  grep -m1 '^SRAM SHIFT ERROR' "$out/fault.log" || true
else
  echo "sram_shift: the planted fault was not found ($fault), see $out/fault.log"
  exit 1
fi
