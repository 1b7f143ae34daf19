#!/bin/bash
# Usage: tests/flat/run_flat.sh OUT "MODES" "CORNERS"
# with TOP_NETLIST, TOP_SPEF, PART_NETLIST and PART_SPEF set, and optionally
# PART5_SPEF, PART_VIEWS, SDC_DIR, THREADS, SESSION_THREADS and EXCERPT.
set -uo pipefail
out=$1
modes=$2
corners=$3
sdc_dir=${SDC_DIR:-constraints/bcjr_top}
session_limit=${FLAT_TIMEOUT:-3600}

fail() {
  echo "FAIL $*"
  exit 1
}

# inputs
for file in "$TOP_NETLIST" "$TOP_SPEF" "$PART_NETLIST" "$PART_SPEF" ${PART5_SPEF:-}; do
  [[ -s $file ]] || fail "input $file is missing or empty"
done
for mode in $modes; do
  [[ -s $sdc_dir/$mode.sdc ]] || fail "constraints $sdc_dir/$mode.sdc are missing"
done
if [[ -n ${PART_VIEWS:-} ]]; then
  for corner in $corners; do
    [[ -s $PART_VIEWS/bcjr_part_$corner.lib ]] || fail "partition view $PART_VIEWS/bcjr_part_$corner.lib is missing"
  done
fi
part_spefs="$PART_SPEF $PART_SPEF $PART_SPEF $PART_SPEF $PART_SPEF ${PART5_SPEF:-$PART_SPEF}"

rm -rf "$out"
mkdir -p "$out/netlists"

# netlists
# Fillers and taps have no Liberty, and write_verilog gives each an empty
# pin list. Instances without connections are dropped, so that the link can
# refuse every other cell without a view.
for level in top part; do
  source_netlist=$TOP_NETLIST
  [[ $level == part ]] && source_netlist=$PART_NETLIST
  grep -v -E '^\s*\S+ \S+ \(\);$' "$source_netlist" > "$out/netlists/bcjr_$level.v" \
    || fail "netlist $source_netlist could not be filtered"
  echo "$source_netlist: $(grep -c -E '^\s*\S+ \S+ \(\);$' "$source_netlist") unconnected instances dropped"
done

# sessions
# Four threads a session unless SESSION_THREADS says otherwise, and as many
# sessions at once as THREADS allows, at most four. A flat session of the
# whole block takes about 4 GB.
session_threads=${SESSION_THREADS:-4}
parallel=$(( ${THREADS:-8} / session_threads ))
(( parallel < 1 )) && parallel=1
(( parallel > 4 )) && parallel=4

run_session() {
  local mode=$1 corner=$2
  local dir=$out/$mode/$corner
  mkdir -p "$dir/view"
  MODE=$mode CORNER=$corner REPORTS=$dir SDC_DIR=$sdc_dir \
    TOP_NETLIST=$out/netlists/bcjr_top.v TOP_SPEF=$TOP_SPEF \
    PART_NETLIST=$out/netlists/bcjr_part.v PART_SPEFS=$part_spefs \
    timeout $session_limit /usr/bin/time -f "%e %M" -o "$dir/resources.txt" \
    sta -no_init -no_splash -exit -threads $session_threads tests/flat/flat_timing.tcl > "$dir/session.log" 2>&1
  echo $? > "$dir/status"
  [[ -n ${PART_VIEWS:-} ]] || return 0
  MODE=$mode CORNER=$corner REPORTS=$dir/view SDC_DIR=$sdc_dir \
    TOP_NETLIST=$out/netlists/bcjr_top.v TOP_SPEF=$TOP_SPEF \
    VIEW=$PART_VIEWS/bcjr_part_$corner.lib CROSSING_PINS=$dir/crossing_pins.txt \
    timeout $session_limit sta -no_init -no_splash -exit -threads $session_threads tests/flat/flat_timing.tcl > "$dir/view/session.log" 2>&1
  echo $? > "$dir/view/status"
}

for mode in $modes; do
  for corner in $corners; do
    while (( $(jobs -rp | wc -l) >= parallel )); do
      wait -n
    done
    run_session "$mode" "$corner" &
  done
done
wait

# results
# A session passes only with status 0 and its own PASS line. A crash, a
# timeout or a missing verdict fails.
failed=0
results=$out/results.txt
printf "%-8s %-3s %9s %11s %6s %9s %11s %6s %13s %7s %6s  %s\n" mode corner setup TNS count hold THS count unconstrained \
  seconds GB verdict > "$results"
for mode in $modes; do
  for corner in $corners; do
    dir=$out/$mode/$corner
    log=$dir/session.log
    grep '^FAIL' "$log"
    verdict=FAIL
    if [[ $(cat "$dir/status") == 0 ]] && grep -q "^FLAT TIMING PASS $mode $corner$" "$log"; then
      verdict=PASS
    elif ! grep -q "^FLAT TIMING FAIL $mode $corner$" "$log"; then
      echo "FAIL $mode $corner: the session ended without a verdict (status $(cat "$dir/status")), see $log"
    fi
    [[ $verdict == PASS ]] || failed=1
    read -r seconds kilobytes < <(tail -1 "$dir/resources.txt")
    figures=$(grep -m1 '^all ' "$dir/summary.txt" 2>/dev/null | awk '{print $2, $3, $4, $5, $6, $7}')
    # unconstrained endpoints and registers without their launching edge
    untimed=$(awk '/^endpoints: / {print $2 + $4}' "$dir/summary.txt" 2>/dev/null)
    printf "%-8s %-3s %9s %11s %6s %9s %11s %6s %13s %7s %6s  %s\n" "$mode" "$corner" ${figures:-- - - - - -} "${untimed:--}" \
      "${seconds:--}" "$(awk -v k="${kilobytes:-0}" 'BEGIN {printf "%.1f", k / 1048576}')" $verdict >> "$results"
  done
done
cat "$results"

# report excerpt
tests/flat/write_excerpt.sh "$out" "$modes" "$corners" "${EXCERPT:-$out/excerpt.txt}" || failed=1

if [[ -n ${PART_VIEWS:-} ]]; then
  for mode in $modes; do
    for corner in $corners; do
      view=$out/$mode/$corner/view
      if grep -q '^all ' "$view/summary.txt" 2>/dev/null; then
        echo "$mode $corner on the partition's views: $(grep -m1 '^all ' "$view/summary.txt")"
      else
        echo "$mode $corner: the comparison on the partition's views did not run, see $view/session.log"
      fi
    done
  done
fi

if (( failed )); then
  echo "FLAT TIMING FAIL"
  exit 1
fi
echo "FLAT TIMING PASS"
