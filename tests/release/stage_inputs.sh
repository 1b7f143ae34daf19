#!/bin/bash
# Which stage inputs of a released target changed since a release's commit.
# Usage: tests/release/stage_inputs.sh BASE_COMMIT TARGET... [--fault]
#
# make's dry run of each target (all stages, into a scratch build folder)
# prints every stamp line, "flow/stamp STAMP INPUT...". A stage is redone
# only when the content of an input changes, so a target redoes no stage
# when none of its stages' committed inputs changed since BASE_COMMIT.
# The stamps of the ECO source copies (*/source.sha) list every project
# file, since the copy takes them all; the released copy (ECO 1's) applies
# only eco/eco1.patch and its synthesis reads only the RTL, so for those
# stamps only a changed file under rtl/ or eco/eco1.patch counts. With
# --fault, the first stage input is taken as changed, and the check must
# fail.
set -euo pipefail
base=$1
shift
fault=0
targets=()
for arg in "$@"; do
  if [ "$arg" = --fault ]; then fault=1; else targets+=("$arg"); fi
done
[ ${#targets[@]} -gt 0 ] || { echo "usage: $0 BASE_COMMIT TARGET... [--fault]"; exit 2; }
git rev-parse --verify -q "$base^{commit}" >/dev/null || { echo "STAGE INPUTS FAIL: no commit $base"; exit 1; }
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
changed=$scratch/changed.txt
git diff --name-only "$base" HEAD | sort -u > "$changed"
failures=0
for target in "${targets[@]}"; do
  if ! make -n -B "$target" BUILD="$scratch/build" > "$scratch/dry.txt" 2> "$scratch/dry.err"; then
    echo "FAIL $target: make's dry run failed, see below"; cat "$scratch/dry.err"; exit 1
  fi
  grep '^flow/stamp ' "$scratch/dry.txt" > "$scratch/stamps.txt" || true
  stamps=$(wc -l < "$scratch/stamps.txt")
  [ "$stamps" -gt 0 ] || { echo "FAIL $target: no stamp line in make's dry run"; failures=$((failures + 1)); continue; }
  : > "$scratch/stage.txt"; : > "$scratch/source.txt"
  while read -r _ stamp inputs; do
    for input in $inputs; do
      case $input in "$scratch"/*) continue ;; esac
      case $stamp in
        */source.sha) echo "$input" >> "$scratch/source.txt" ;;
        *) echo "$input" >> "$scratch/stage.txt" ;;
      esac
    done
  done < "$scratch/stamps.txt"
  sort -u -o "$scratch/stage.txt" "$scratch/stage.txt"
  sort -u "$scratch/source.txt" | grep -E '^(rtl/|eco/eco1\.patch$)' > "$scratch/source_rtl.txt" || true
  cp "$changed" "$scratch/changed_t.txt"
  if [ $fault = 1 ]; then head -1 "$scratch/stage.txt" >> "$scratch/changed_t.txt"; sort -u -o "$scratch/changed_t.txt" "$scratch/changed_t.txt"; fi
  hit_stage=$(comm -12 "$scratch/stage.txt" "$scratch/changed_t.txt")
  hit_source=$(comm -12 "$scratch/source_rtl.txt" "$scratch/changed_t.txt")
  echo "$target: $stamps stamps, $(wc -l < "$scratch/stage.txt") stage inputs, $(wc -l < "$scratch/source_rtl.txt") RTL files of a source copy"
  if [ -n "$hit_stage$hit_source" ]; then
    for name in $hit_stage $hit_source; do echo "FAIL $target: $name changed since $base"; done
    failures=$((failures + 1))
  else
    echo "same $target: no stage input changed since $base"
  fi
done
if [ $failures -gt 0 ]; then
  echo "STAGE INPUTS FAIL: $failures of ${#targets[@]} targets"
  exit 1
fi
echo "STAGE INPUTS PASS: ${#targets[@]} targets, changed files since $base: $(wc -l < "$changed")"
