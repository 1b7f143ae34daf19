#!/bin/bash
# The bench test status_after_fabric_reset on a source tree's RTL, alone and
# in its run after fabric_reset. Both must end in BENCH PASS.
# Usage: tests/eco3/check_status.sh SRC_TREE OUT
set -uo pipefail

fail() {
  echo "eco3 status: FAIL, $*"
  exit 1
}

[ $# -eq 2 ] || fail "usage: tests/eco3/check_status.sh SRC_TREE OUT"
root=$(cd "$(dirname "$0")/../.." && pwd)
[ -d "$1" ] || fail "$1 is missing"
tree=$(cd "$1" && pwd)
cells=${FLOW_HOME:-/missing}/platforms/asap7/verilog/stdcell
models=("$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cells/asap7sc7p5t_AO_RVT_TT_201020.v"
        "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v")
for file in "$root/tb/bcjr_tb.sv" "$root/tests/cases/short_frames/count.hex" "$tree/rtl/top/bcjr_regfile.v" \
            "$tree/rtl/top/bcjr_top.v" "${models[@]}"; do
  [ -s "$file" ] || fail "$file is missing"
done
command -v verilator > /dev/null || fail "verilator is not installed"
grep -q '"status_after_fabric_reset": run_status_after_fabric_reset' "$root/tb/bcjr_tb.sv" \
  || fail "the testbench has no status_after_fabric_reset test"
rm -rf "$2"
mkdir -p "$2" || fail "cannot make $2"
out=$(cd "$2" && pwd)

# The testbench uses unpacked structs, which Icarus cannot compile, so it is
# built with Verilator as the sign-off bench check builds it.
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
  --Mdir "$out/obj" --cc --main --exe --prefix Vbench -o bench --top-module bcjr_tb \
  --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 -I"$root/tb" \
  "$root/tb/bcjr_tb.sv" "$tree"/rtl/lib/*.v "$tree"/rtl/part/*.v "$tree"/rtl/top/*.v "$tree"/rtl/macros/*.v \
  -v "${models[0]}" -v "${models[1]}" -v "${models[2]}" -v "${models[3]}" \
  > "$out/build.log" 2>&1 || fail "build failed, see $out/build.log"
make -s -C "$out/obj" -f Vbench.mk -j "${THREADS:-4}" OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
  >> "$out/build.log" 2>&1 || fail "build failed, see $out/build.log"

# Both runs are made even when the first fails, so that one call shows both.
verdict=PASS
for tests in status_after_fabric_reset fabric_reset,status_after_fabric_reset; do
  log="$out/${tests//,/+}.log"
  status=0
  (cd "$root" && timeout 600 "$out/obj/bench" +verilator+seed+1 "+test=$tests") > "$log" 2>&1 || status=$?
  last=$(grep -v '^- ' "$log" | grep -v '^ *$' | tail -1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|\$error' "$log"; then
    echo "eco3 status: $tests passes"
  else
    grep 'BENCH FAIL\|%Error' "$log" || true
    [ "$status" -eq 0 ] || echo "eco3 status: $tests exited with status $status"
    echo "eco3 status: $tests fails, see $log"
    verdict=FAIL
  fi
done
echo "eco3 status: $verdict on $tree"
[ "$verdict" = PASS ]
