# The swaps that vt_swap.tcl chose, made on the routed database itself, so
# that its wires keep the router's patches

read_db $::env(OUT_DIR)/$::env(SWAP_INPUT).odb
set block [ord::get_db_block]
set db [ord::get_db]
set count 0
set handle [open $::env(OUT_DIR)/$::env(SWAP_OUTPUT).swaps]
foreach line [split [read $handle] \n] {
  if {$line eq ""} continue
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "vt_swap_apply: no cell $name or no master $master_name"
  }
  $inst swapMaster $master
  incr count
}
close $handle
puts "vt_swap_apply: $count cells swapped"
write_db $::env(OUT_DIR)/$::env(SWAP_OUTPUT).odb
