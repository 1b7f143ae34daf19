#!/bin/bash
# Usage: tests/scan/run_top_shift.sh TOP_ODB TOP_REPORT PART_ODB PART_REPORT OUT
# Shifts through every chain of the whole block, the top's netlist from
# TOP_ODB with the partition's from PART_ODB in all six places, on the three
# staggered shift clocks from scan_clk, where it must print "TOP SCAN PASS".
# Then the same on copies with planted faults, each of which must print
# "TOP SCAN FAIL". Anything else, a build error included, fails.
set -euo pipefail
top_odb=$1
top_report=$2
part_odb=$3
part_report=$4
out=$5
for file in "$top_odb" "$top_report" "$part_odb" "$part_report"; do
  if [ ! -f "$file" ]; then
    echo "top scan: FAIL, $file is missing"
    exit 1
  fi
done
rm -rf "$out"
mkdir -p "$out"

tests/scan/models.sh "$out/models"

netlist() {
  ODB=$1 NETLIST=$out/$2.v HEADS=$out/$2.heads FAULT=$3 \
    openroad -no_init -no_splash -exit -threads 4 tests/scan/netlist.tcl > "$out/$2.netlist.log" 2>&1 \
    || { echo "top scan: FAIL, netlist $2 failed, see $out/$2.netlist.log"; exit 1; }
}
netlist "$part_odb" bcjr_part ""
netlist "$top_odb" bcjr_top ""

# chain plan
# Partition p takes top bits from p times its chain count, and the shift
# groups of the partitions and of the top's own chains are those of the
# top's scan settings.
chain_line='^ *[0-9]+ +[a-z]+ +[0-9]+ +(even|odd)'
ports=$(sed -nE 's/^ *input +\[([0-9]+):0\] +scan_in;.*/\1/p' "$out/bcjr_top.v")
ports=$((ports + 1))
tclsh > "$out/plan.txt" <<'EOF'
source flow/bcjr_top/scan.tcl
set index 0
foreach {group roots chains first_port} $scan_groups {
  foreach root $roots {
    if {[regexp {^u_clock_mux_part(\d+)$} $root -> part]} {
      puts "partition $part $index"
    }
  }
  for {set chain 0} {$chain < $chains} {incr chain} {
    puts "port [expr {$first_port + $chain}] $index"
  }
  incr index
}
EOF
awk "/$chain_line/ {print \"part\", \$1, \$3} " "$part_report" > "$out/chains.txt"
awk "/$chain_line/ {print \"top\", \$1, \$3} " "$top_report" >> "$out/chains.txt"
# a partition chain that ends in a top flop before its port
awk '/^ *[0-9]+ +u_part[0-9]+ +scan_out\[[0-9]+\] +[^ ]+$/ {print "tail", $1}' "$top_report" >> "$out/chains.txt"
awk -v ports="$ports" -v out="$out" '
  FNR == NR && $1 == "partition" {part_group[$2] = $3; next}
  FNR == NR && $1 == "port" {port_group[$2] = $3; next}
  $1 == "part" {part_length[$2] = $3; width++; next}
  $1 == "top" {top_length[$2] = $3; next}
  $1 == "tail" {tail_flops[$2]++; next}
  END {
    for (port = 0; port < ports; port++) {
      part = int(port / width)
      if (part < 6) {
        flops = part_length[port % width] + tail_flops[port]
        group = part_group[part]
      } else {
        flops = top_length[port]
        group = port_group[port]
      }
      if (flops == "" || group == "") {
        print "top scan: FAIL, bit " port " has no stitched chain or no planned group" > "/dev/stderr"
        exit 1
      }
      printf "%x\n", flops > (out "/lengths.hex")
      printf "%x\n", group > (out "/groups.hex")
      if (flops > longest) longest = flops
    }
    print longest
  }' "$out/plan.txt" "$out/chains.txt" > "$out/longest.txt"
longest=$(cat "$out/longest.txt")
width=$(grep -c "^part" "$out/chains.txt")

# head flop clocks, by hierarchical name
awk -v width="$width" '
  FNR == 1 {file++}
  file == 1 {for (part = 0; part < 6; part++) printf "  assign head_clock[%d] = dut.u_part%d.\\%s .CLK;\n", part * width + $1, part, $2; next}
  {printf "  assign head_clock[%d] = dut.\\%s .CLK;\n", $1, $2}
' "$out/bcjr_part.heads" "$out/bcjr_top.heads" > "$out/heads.vh"
heads=$(grep -c assign "$out/heads.vh")
if [ "$heads" -ne "$ports" ]; then
  echo "top scan: FAIL, $heads chain heads found in the netlists for $ports scan ports"
  exit 1
fi

# Each run simulates one top netlist with the partition's. The runs go in
# parallel.
run() {
  local name=$1
  iverilog -g2012 -o "$out/$name.vvp" -s top_shift_tb -I "$out" -P top_shift_tb.PORTS=$ports -P top_shift_tb.LONGEST=$longest \
    tests/scan/top_shift_tb.v "$out/$name.v" "$out/bcjr_part.v" rtl/macros/*.v "$out"/models/*.v > "$out/$name.log.build" 2>&1 \
    || { echo "build failed, see $name.log.build" > "$out/$name.log"; return; }
  (cd "$out" && timeout 1200 vvp -n "$name.vvp" > "$name.log" 2>&1) || true
}

faults="wrong_group cut counter_preset"
for fault in $faults; do
  netlist "$top_odb" $fault $fault
done
run bcjr_top &
for fault in $faults; do
  run $fault &
done
wait

# design as stitched
echo "top scan: $ports chains, up to $longest flops"
grep "^group" "$out/bcjr_top.log" || true
grep -v "^VCD\|\$finish\|^group" "$out/bcjr_top.log" | tail -1
if ! grep -q "^TOP SCAN PASS" "$out/bcjr_top.log"; then
  echo "top scan: FAIL on the stitched netlists, see $out/bcjr_top.log"
  exit 1
fi

# planted faults
for fault in $faults; do
  if grep -q "^TOP SCAN FAIL" "$out/$fault.log"; then
    echo "top scan: planted fault $fault found: $(grep -m1 '^chain\|^partition' "$out/$fault.log")"
  else
    echo "top scan: the planted fault $fault was not found, see $out/$fault.log"
    exit 1
  fi
done
