# bcjr_top ECO edits ahead of the shift mode's repair

# scan input hold margin
# The scan inputs of the top's own chains reach the chain heads among the
# top's registers, which in shift arrive well after the flops of the two
# partitions on the same group. In flat timing of top-route-05 eight of
# them missed hold by up to 30.8 ps at SS. So each group's inputs get
# 20 ps of margin from the earlier of the two means (see ports.tcl).
# Chains 162 (group A), 163 to 165 (B) and 166 to 175 (C) are the top's.
source [file join [file dirname [info script]] ports.tcl]
foreach {group partitions first last} {
  a {u_part0 u_part3} 162 162
  b {u_part1 u_part4} 163 165
  c {u_part2 u_part5} 166 175
} {
  set ports {}
  for {set chain $first} {$chain <= $last} {incr chain} {
    lappend ports [get_ports "scan_in\[$chain\]"]
  }
  input_hold_margin shift_clk_$group $partitions $ports 20
}
