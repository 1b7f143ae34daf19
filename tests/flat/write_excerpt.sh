#!/bin/bash
# Usage: tests/flat/write_excerpt.sh OUT "MODES" "CORNERS" EXCERPT
# Fails when a session's summary or path reports lack a section.
set -uo pipefail
out=$1
modes=$2
corners=$3
excerpt=$4
missing=0

section() {
  local file=$1 pattern=$2
  if ! grep -q -E "$pattern" "$file" 2>/dev/null; then
    echo "FAIL report $file has no section '$pattern'"
    missing=1
  fi
}

# worst path of a report_checks file: slack, startpoint and endpoint
worst_path() {
  awk '/^Startpoint:/ && !start {start = $2}
       /^Endpoint:/ && !end {end = $2}
       /slack \((MET|VIOLATED)\)/ && start && end {printf "%9.1f  %s -> %s\n", $1, start, end; exit}' "$1"
}

mkdir -p "$(dirname "$excerpt")"
{
  echo "Flat timing of bcjr_top with its six partitions, written by tests/flat/write_excerpt.sh"
  echo "from the run in $out. Times in ps."
  echo
  echo "top: ${TOP_NETLIST:-?} ${TOP_SPEF:-?}"
  echo "partition: ${PART_NETLIST:-?} ${PART_SPEF:-?}"
  [[ -z ${SDC_DIR:-} ]] || echo "constraints: $SDC_DIR"
  echo
  cat "$out/results.txt"
  for mode in $modes; do
    for corner in $corners; do
      dir=$out/$mode/$corner
      summary=$dir/summary.txt
      for pattern in '^endpoints: ' '^paths +setup +TNS' '^all ' '^worst slack of paths' '^through partition pins ' \
        '^from inputs ' '^to outputs ' '^inside u_part5 ' '^worst crossing paths, setup' '^worst crossing paths, hold'; do
        section "$summary" "$pattern" >&2
      done
      section "$dir/setup_paths.rpt" 'slack \((MET|VIOLATED)\)' >&2
      section "$dir/hold_paths.rpt" 'slack \((MET|VIOLATED)\)' >&2
      if [[ ! -f $dir/check_setup.rpt ]]; then
        echo "FAIL report $dir/check_setup.rpt is missing" >&2
        missing=1
      fi
      echo
      echo "$mode $corner"
      grep -m1 '^endpoints: ' "$summary" | sed 's/^/  /'
      echo "  worst setup $(worst_path "$dir/setup_paths.rpt")"
      echo "  worst hold  $(worst_path "$dir/hold_paths.rpt")"
      sed -n '/^worst slack of paths/,/^$/p' "$summary" | sed '/^$/d; s/^/  /'
    done
  done
} > "$excerpt.new"

if (( missing )); then
  rm -f "$excerpt.new"
  echo "FAIL the excerpt was not written, since a report section is missing"
  exit 1
fi
mv "$excerpt.new" "$excerpt"
echo "excerpt written to $excerpt"
