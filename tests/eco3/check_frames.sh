#!/bin/bash
# The FRAMES crossing of a source tree's register file, alone under Icarus,
# with the Gray bits skewed and core resets at many phases of clk_fabric.
# Usage: tests/eco3/check_frames.sh SRC_TREE OUT
set -uo pipefail

fail() {
  echo "eco3 frames: FAIL, $*"
  exit 1
}

[ $# -eq 2 ] || fail "usage: tests/eco3/check_frames.sh SRC_TREE OUT"
here=$(cd "$(dirname "$0")" && pwd)
[ -d "$1" ] || fail "$1 is missing"
tree=$(cd "$1" && pwd)
for file in "$here/frames_tb.v" "$tree/rtl/top/bcjr_regfile.v" "$tree/rtl/lib/bcjr_sync.v"; do
  [ -s "$file" ] || fail "$file is missing"
done
command -v iverilog > /dev/null || fail "iverilog is not installed"
command -v vvp > /dev/null || fail "vvp is not installed"
rm -rf "$2"
mkdir -p "$2" || fail "cannot make $2"
out=$(cd "$2" && pwd)

# Build and run
iverilog -g2012 -o "$out/frames.vvp" -s frames_tb "$here/frames_tb.v" \
  "$tree/rtl/top/bcjr_regfile.v" "$tree/rtl/lib/bcjr_sync.v" > "$out/build.log" 2>&1 \
  || fail "build failed, see $out/build.log"
status=0
timeout 600 vvp -n "$out/frames.vvp" > "$out/run.log" 2>&1 || status=$?
[ "$status" -ne 124 ] || fail "the run timed out, see $out/run.log"
[ "$status" -eq 0 ] || fail "vvp exited with status $status, see $out/run.log"

# Verdict
last=$(grep '^FRAMES \(PASS\|FAIL\)' "$out/run.log" | tail -1)
if [ -n "$last" ] && [ "${last#FRAMES PASS}" != "$last" ] && ! grep -q '^FRAMES FAIL' "$out/run.log"; then
  echo "eco3 frames: PASS on $tree (${last#FRAMES PASS: })"
  exit 0
fi
grep '^FRAMES FAIL' "$out/run.log"
[ -n "$last" ] || fail "no verdict from the bench on $tree, see $out/run.log"
fail "on $tree, see $out/run.log"
