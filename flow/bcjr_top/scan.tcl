# bcjr_top scan settings

# shift groups
# A group is its name, its clock roots, its chain count and its first scan
# port bit. The partitions take bits 0 to 161, 27 each in instance order,
# and the top's own chains follow.
set scan_groups {
  a {u_clock_mux_core_a u_clock_mux_fabric u_clock_mux_part0 u_clock_mux_part3} 1 162
  b {u_clock_mux_core_b u_clock_mux_part1 u_clock_mux_part4} 3 163
  c {u_clock_mux_core_c u_clock_mux_part2 u_clock_mux_part5} 10 166
}
set scan_max_length 800
set scan_balance 0.10

# synchronizers
set scan_synchronizers {*.meta$*}

# non-scan flops
set scan_exclusions {
  u_reset_sync_* "reset synchronizer with an asynchronous clear, bypassed from the reset pin in test mode"
  u_test_clock.* "shift clock counter on scan_clk, cleared while scan_en is low"
}

# The partition's chains count in the spread.
set scan_block_reports {build/bcjr_part/reports/scan_chains.rpt}
