# bcjr_part scan settings

# chains
# A group is its name, its clock roots, its chain count and its first scan
# port bit. 27 chains of 202 or 203 flops keep the partition within 10% of
# the top's own chains, the shortest of which holds 190.
set scan_groups {
  core {clk} 27 0
}
set scan_max_length 800
set scan_balance 0.10

# synchronizers and non-scan flops
set scan_synchronizers {}
set scan_exclusions {}
set scan_block_reports {}
