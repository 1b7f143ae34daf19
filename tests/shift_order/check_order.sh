#!/bin/bash
# Shift clock group order at the clock pins, on the RTL and on a planted fault
set -euo pipefail
out=build/shift_order
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
rm -rf "$out"
mkdir -p "$out"

# The testbench uses unpacked structs, which Icarus cannot compile, so it is
# built with Verilator as the sign-off bench check builds it. The monitor is
# a second top module and the kit cells are library files, so that no other
# module becomes a top.
run() {
  local rtl=$1 name=$2
  verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-MULTITOP -DFUNCTIONAL -DUNIT_DELAY= \
    --Mdir "$out/$name" --cc --main --exe --prefix Vbench -o bench \
    --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 -Itb \
    tb/bcjr_tb.sv tests/shift_order/shift_order_monitor.sv \
    $rtl/lib/*.v $rtl/part/*.v $rtl/top/*.v rtl/macros/*.v \
    -v "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" -v "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
    -v "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" -v "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
    > "$out/$name.build.log" 2>&1 || { echo "shift_order: build failed, see $out/$name.build.log"; exit 1; }
  make -s -C "$out/$name" -f Vbench.mk -j "${THREADS:-4}" OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
    >> "$out/$name.build.log" 2>&1 || { echo "shift_order: build failed, see $out/$name.build.log"; exit 1; }
  timeout 600 "$out/$name/bench" +verilator+seed+1 +test=shift_clock +period_ns=1.111 > "$out/$name.log" 2>&1 || true
}

# A pass needs both the testbench's and the monitor's pass line, the
# latter with at least one shift period.
passed() {
  grep -q '^BENCH PASS' "$1" && grep -Eq '^SHIFT ORDER PASS: [1-9][0-9]* shift periods' "$1"
}

# design as it is
run rtl design
grep '^BENCH \|^SHIFT ORDER' "$out/design.log" || true
if ! passed "$out/design.log"; then
  echo "shift_order: FAIL on the design, see $out/design.log"
  exit 1
fi

# planted fault
fault="qr inverted at pin A of u_test_clock.u_decode_b.u_and"
mkdir -p "$out/copy"
cp -r rtl "$out/copy/"
sed -i '/u_decode_b (/,/);/ s/\.a (qr)/.a (qr_n)/' "$out/copy/rtl/top/bcjr_test_clock.v"
removed=$(diff -r rtl "$out/copy/rtl" | grep -c '^<' || true)
added=$(diff -r rtl "$out/copy/rtl" | grep -c '^>' || true)
if [ "$removed" != 1 ] || [ "$added" != 1 ] \
  || ! sed -n '/u_decode_b (/,/);/p' "$out/copy/rtl/top/bcjr_test_clock.v" | grep -q '\.a (qr_n)'; then
  echo "shift_order: the planted fault did not change exactly one line of u_decode_b"
  diff -r rtl "$out/copy/rtl" || true
  exit 1
fi
run "$out/copy/rtl" fault
if grep -q '^SHIFT ORDER FAIL' "$out/fault.log"; then
  echo "shift_order: planted fault found ($fault)"
  grep -m1 '^SHIFT ORDER ERROR' "$out/fault.log" || true
else
  echo "shift_order: the planted fault was not found ($fault), see $out/fault.log"
  exit 1
fi
