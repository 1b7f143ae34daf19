#!/bin/bash
# ECO 2's bench test scratch on the doubly patched copy's RTL, where the
# chained AHB run must pass, and on the same copy with release 1.2's register
# file, where it must fail on the first read-back of SCRATCH.
# Usage: tests/eco2/check_scratch.sh DOUBLY_PATCHED_COPY OUT
set -euo pipefail

fail() {
  echo "eco2 scratch: FAIL, $*"
  exit 1
}

[ $# -eq 2 ] || fail "usage: tests/eco2/check_scratch.sh DOUBLY_PATCHED_COPY OUT"
root=$(cd "$(dirname "$0")/../.." && pwd)
[ -d "$1" ] || fail "$1 is missing"
copy=$(cd "$1" && pwd)
cells=${FLOW_HOME:?}/platforms/asap7/verilog/stdcell
models=("$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cells/asap7sc7p5t_AO_RVT_TT_201020.v"
        "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v")
for file in "$copy/tb/bcjr_tb.sv" "$copy/rtl/top/bcjr_regfile.v" "$copy/tests/cases/config_change/count.hex" \
            "$root/rtl/top/bcjr_regfile.v" "$root/eco/eco1.patch" "${models[@]}"; do
  [ -s "$file" ] || fail "$file is missing"
done
command -v verilator > /dev/null || fail "verilator is not installed"
grep -q '"scratch": run_scratch' "$copy/tb/bcjr_tb.sv" || fail "the copy's testbench has no scratch test"

rm -rf "$2"
mkdir -p "$2/release/rtl"
out=$(cd "$2" && pwd)

# Release 1.2's register file, from the released one and ECO 1's hunks for it
awk '/^--- a\// { keep = ($2 == "a/rtl/top/bcjr_regfile.v") } keep' "$root/eco/eco1.patch" > "$out/eco1_regfile.patch"
[ -s "$out/eco1_regfile.patch" ] || fail "eco/eco1.patch has no change to rtl/top/bcjr_regfile.v"
cp -r "$copy/rtl/." "$out/release/rtl/"
cp "$root/rtl/top/bcjr_regfile.v" "$out/release/rtl/top/bcjr_regfile.v"
patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d "$out/release" -i "$out/eco1_regfile.patch" \
  > "$out/release_patch.log" 2>&1 || fail "eco/eco1.patch does not apply to rtl/top/bcjr_regfile.v, see $out/release_patch.log"
if cmp -s "$copy/rtl/top/bcjr_regfile.v" "$out/release/rtl/top/bcjr_regfile.v"; then
  fail "the copy's register file is release 1.2's"
fi

# The testbench uses unpacked structs, which Icarus cannot compile, so it is
# built with Verilator as the sign-off bench check builds it.
run() {
  local rtl=$1 name=$2 tests=$3 status=0
  verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
    --Mdir "$out/$name" --cc --main --exe --prefix Vbench -o bench --top-module bcjr_tb \
    --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 -I"$copy/tb" \
    "$copy/tb/bcjr_tb.sv" "$rtl"/lib/*.v "$rtl"/part/*.v "$rtl"/top/*.v "$copy"/rtl/macros/*.v \
    -v "${models[0]}" -v "${models[1]}" -v "${models[2]}" -v "${models[3]}" \
    > "$out/$name.build.log" 2>&1 || fail "build of $name failed, see $out/$name.build.log"
  make -s -C "$out/$name" -f Vbench.mk -j "${THREADS:-4}" OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
    >> "$out/$name.build.log" 2>&1 || fail "build of $name failed, see $out/$name.build.log"
  (cd "$copy" && timeout 600 "$out/$name/bench" "+verilator+seed+${SEED:-1}" "+test=$tests") > "$out/$name.log" 2>&1 || status=$?
  [ "$status" -ne 124 ] || fail "$tests timed out on $name, see $out/$name.log"
  [ "$status" -eq 0 ] || fail "$tests exited with status $status on $name, see $out/$name.log"
  grep '^BENCH ' "$out/$name.log" || true
}

# Both runs are made even when the first fails, so that one call shows both.
verdict=PASS

# doubly patched RTL: the chained run of the bench's ahb entry
run "$copy/rtl" patched ahb,ahb_alias,scratch
if grep -q '^BENCH PASS' "$out/patched.log"; then
  echo "eco2 scratch: ahb,ahb_alias,scratch passes on the patched RTL"
else
  echo "eco2 scratch: FAIL, ahb,ahb_alias,scratch does not pass on the patched RTL, see $out/patched.log"
  verdict=FAIL
fi

# release 1.2's register file in the patched copy
run "$out/release/rtl" release scratch
message=$(grep -m1 '^BENCH FAIL scratch: .*SCRATCH reads 00000000 after writing 000000a5 to 020 ' "$out/release.log" || true)
if [ -n "$message" ]; then
  echo "eco2 scratch: release 1.2's register file fails scratch: $message"
else
  echo "eco2 scratch: FAIL, scratch did not find the missing SCRATCH on release 1.2's register file, see $out/release.log"
  verdict=FAIL
fi
echo "eco2 scratch: $verdict"
[ "$verdict" = PASS ]
