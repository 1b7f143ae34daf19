# bcjr_top ECO edits ahead of the shift mode's repair

# input hold margin
# The scan inputs of the top's own chains and the group's other inputs
# reach registers of the top, which in shift arrive well after the flops
# of the two partitions on the same group. In flat timing of top-route-05
# such inputs missed hold by up to 30.8 ps at SS (scan_in[166]) and
# 10.5 ps at FF (ahb_hwdata into the register file). So each group's
# inputs get 20 ps of margin from the earlier of the two means (see
# ports.tcl). Chains 162 (group A), 163 to 165 (B) and 166 to 175 (C) are
# the top's. llr_ready is left out: this session times shift only, and
# its hold buffers on llr_ready cost func 209 ps of setup at SS
# (top-route-07, llr_ready into u_port_out.data2).
source [file join [file dirname [info script]] ports.tcl]
foreach {group partitions first last inputs} {
  a {u_part0 u_part3} 162 162 {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}
  b {u_part1 u_part4} 163 165 {smp_valid smp_data*}
  c {u_part2 u_part5} 166 175 {}
} {
  set ports {}
  if {[llength $inputs]} {
    set ports [get_ports $inputs]
  }
  for {set chain $first} {$chain <= $last} {incr chain} {
    lappend ports [get_ports "scan_in\[$chain\]"]
  }
  input_hold_margin shift_clk_$group $partitions $ports 20
}
