#!/bin/bash
# ECO 3's tests on the triply patched copy's RTL, where both must pass, and
# on the doubly patched copy's (release 2.1's), where both must fail: the
# bench test status_after_fabric_reset on its first read of FRAMES, and the
# register file's skewed FRAMES crossing on a mixed count.
# Usage: tests/eco3/check_eco3.sh ECO3_COPY ECO2_COPY OUT
set -uo pipefail

fail() {
  echo "eco3 checks: FAIL, $*"
  exit 1
}

[ $# -eq 3 ] || fail "usage: tests/eco3/check_eco3.sh ECO3_COPY ECO2_COPY OUT"
for tree in "$1" "$2"; do
  [ -s "$tree/rtl/top/bcjr_regfile.v" ] || fail "$tree has no register file"
done
eco3=$(cd "$1" && pwd)
eco2=$(cd "$2" && pwd)
[ -x "$eco3/tests/eco3/check_status.sh" ] && [ -x "$eco3/tests/eco3/check_frames.sh" ] \
  || fail "$eco3/tests/eco3 lacks its check scripts"
if cmp -s "$eco3/rtl/top/bcjr_regfile.v" "$eco2/rtl/top/bcjr_regfile.v"; then
  fail "both copies have the same register file"
fi
rm -rf "$3"
mkdir -p "$3" || fail "cannot make $3"
out=$(cd "$3" && pwd)

verdict=PASS

# ECO 3's RTL
for check in status frames; do
  if "$eco3/tests/eco3/check_$check.sh" "$eco3" "$out/${check}_eco3" > "$out/${check}_eco3.log" 2>&1; then
    echo "eco3 checks: $check passes on ECO 3's RTL: $(tail -1 "$out/${check}_eco3.log")"
  else
    echo "eco3 checks: FAIL, $check does not pass on ECO 3's RTL, see $out/${check}_eco3.log"
    verdict=FAIL
  fi
done

# release 2.1's RTL with ECO 3's bench
expected_status='FRAMES reads 0, expected 5'
expected_frames='^FRAMES FAIL at .*expected 85 or 0'
"$eco3/tests/eco3/check_status.sh" "$eco2" "$out/status_eco2" > "$out/status_eco2.log" 2>&1
message=$(grep -m1 -- "$expected_status" "$out/status_eco2.log")
if [ -n "$message" ]; then
  echo "eco3 checks: status fails on release 2.1's RTL: $message"
else
  echo "eco3 checks: FAIL, status did not find the cleared FRAMES on release 2.1's RTL, see $out/status_eco2.log"
  verdict=FAIL
fi
"$eco3/tests/eco3/check_frames.sh" "$eco2" "$out/frames_eco2" > "$out/frames_eco2.log" 2>&1
message=$(grep -m1 -- "$expected_frames" "$out/frames_eco2.log")
if [ -n "$message" ]; then
  echo "eco3 checks: frames fails on release 2.1's RTL: $message"
else
  echo "eco3 checks: FAIL, frames did not find a mixed count on release 2.1's RTL, see $out/frames_eco2.log"
  verdict=FAIL
fi

echo "eco3 checks: $verdict"
[ "$verdict" = PASS ]
