#!/bin/bash
# ECO 1's bench test ahb_alias on the patched copy's RTL, where it must
# pass, and on the same copy with the released register file, where it must
# fail with the aliased write that it was written to find.
# Usage: tests/eco1/check_alias.sh PATCHED_COPY OUT
set -euo pipefail
copy=$1
out=$2
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
for file in "$copy/tb/bcjr_tb.sv" "$copy/rtl/top/bcjr_regfile.v" rtl/top/bcjr_regfile.v; do
  [ -s "$file" ] || { echo "eco1 alias: FAIL, $file is missing"; exit 1; }
done
if cmp -s "$copy/rtl/top/bcjr_regfile.v" rtl/top/bcjr_regfile.v; then
  echo "eco1 alias: FAIL, the copy's register file is the released one"
  exit 1
fi
rm -rf "$out"
mkdir -p "$out/released/rtl"

# The testbench uses unpacked structs, which Icarus cannot compile, so it is
# built with Verilator as the sign-off bench check builds it.
run() {
  local rtl=$1 name=$2 tests=$3
  verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
    --Mdir "$out/$name" --cc --main --exe --prefix Vbench -o bench --top-module bcjr_tb \
    --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 -I"$copy/tb" \
    "$copy/tb/bcjr_tb.sv" $rtl/lib/*.v $rtl/part/*.v $rtl/top/*.v "$copy"/rtl/macros/*.v \
    -v "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" -v "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
    -v "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" -v "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
    > "$out/$name.build.log" 2>&1 || { echo "eco1 alias: FAIL, build of $name failed, see $out/$name.build.log"; exit 1; }
  make -s -C "$out/$name" -f Vbench.mk -j "${THREADS:-4}" OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
    >> "$out/$name.build.log" 2>&1 || { echo "eco1 alias: FAIL, build of $name failed, see $out/$name.build.log"; exit 1; }
  (cd "$copy" && timeout 600 "$OLDPWD/$out/$name/bench" +verilator+seed+1 +test=$tests) > "$out/$name.log" 2>&1 || true
  grep '^BENCH ' "$out/$name.log" || true
}

# patched RTL: the existing ahb test and the new one in one run
run "$copy/rtl" patched ahb,ahb_alias
if ! grep -q '^BENCH PASS' "$out/patched.log"; then
  echo "eco1 alias: FAIL, ahb,ahb_alias does not pass on the patched RTL, see $out/patched.log"
  exit 1
fi

# released register file in the patched copy
cp -r "$copy/rtl/." "$out/released/rtl/"
cp rtl/top/bcjr_regfile.v "$out/released/rtl/top/bcjr_regfile.v"
run "$out/released/rtl" released ahb_alias
if grep -q '^BENCH FAIL' "$out/released.log" && grep -q 'after writing' "$out/released.log"; then
  echo "eco1 alias: the released register file fails ahb_alias: $(grep -m1 'after writing' "$out/released.log")"
else
  echo "eco1 alias: FAIL, ahb_alias did not find the aliased write on the released register file, see $out/released.log"
  exit 1
fi
echo "eco1 alias: PASS"
