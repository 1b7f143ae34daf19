#!/bin/bash
# Usage: tests/flat/write_excerpt.sh OUT "MODES" "CORNERS" EXCERPT
# Fails when a session's summary or path reports lack a section, or a class
# of paths in the summary names no worst path.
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

# worst setup and hold path of each class in the summary's table, each of
# which must name its start and end pins and carry the table's slack
class_paths() {
  awk '
    function join_fields(first, last,   text, item) {
      text = $first
      for (item = first + 1; item <= last; item++) text = text " " $item
      return text
    }
    /^worst slack of paths/ {section = "table"; next}
    /^worst path of each class$/ {section = "paths"; listed = 1; next}
    /^$/ {section = ""; next}
    section == "table" {classes[++count] = join_fields(1, NF - 2); slack["setup", classes[count]] = $(NF - 1); slack["hold", classes[count]] = $NF}
    section == "paths" && NF >= 6 && $(NF - 1) == "->" && $(NF - 2) != "-" && $NF != "-" {
      check = $(NF - 4)
      part = join_fields(1, NF - 5)
      found[check, part] = $0
      named[check, part] = ($(NF - 3) == slack[check, part])
    }
    END {
      if (!count) {print "FAIL " FILENAME " has no class table"; exit 1}
      if (!listed) {print "FAIL " FILENAME " names no worst path of its " count " classes"; exit 1}
      for (item = 1; item <= count; item++) {
        for (pass = 1; pass <= 2; pass++) {
          check = pass == 1 ? "setup" : "hold"
          part = classes[item]
          if (!((check, part) in found)) {print "FAIL " FILENAME " names no worst " check " path of " part; failed = 1}
          else if (!named[check, part]) {print "FAIL " FILENAME ": the " check " path of " part " does not carry the slack in its table"; failed = 1}
          else print "  " found[check, part]
        }
      }
      exit failed
    }' "$1"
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
        '^from inputs ' '^to outputs ' '^inside u_part5 ' '^worst path of each class$' '^worst crossing paths, setup' \
        '^worst crossing paths, hold'; do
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
      echo "  worst path of each class"
      if ! paths=$(class_paths "$summary"); then
        grep '^FAIL' <<< "$paths" >&2
        missing=1
      fi
      grep -v '^FAIL' <<< "$paths"
    done
  done
} > "$excerpt.new"

if (( missing )); then
  rm -f "$excerpt.new"
  echo "FAIL the excerpt was not written, since a report section or a class's path is missing"
  exit 1
fi
mv "$excerpt.new" "$excerpt"
echo "excerpt written to $excerpt"
