# llr_ready hold at its loads
# At 1.000 ns llr_ready reaches some 200 registers of the port strip with
# under 20 ps of hold slack at FF, since the strip's clock comes about
# 70 ps after the top's mean. The mode's hold repair buffered the shared
# trunk for all of them at once (four buffers, 170 ps at SS), and the func
# paths from the pin then missed setup by 161 ps (run g1000-top-01). Here
# each load that needs it gets a buffer of its own at the register, and the
# repair that follows leaves llr_ready alone.
set llr_hold_margin 10
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set llr_hold_cell [cell_name BUFx2 RVT]
set llr_hold_count 0
for {set round 0} {$round < 4} {incr round} {
  set loads [find_timing_paths -from [get_ports llr_ready] -path_delay min -corner FF \
    -group_path_count 10000 -endpoint_path_count 1 -slack_max $llr_hold_margin]
  if {![llength $loads]} break
  foreach path_end $loads {
    set pin [$path_end pin]
    set flop [sta::sta_to_db_inst [$pin instance]]
    release_wires [list $flop]
    lassign [$flop getLocation] x y
    insert_buffer -buffer_cell $llr_hold_cell -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name hold_llr_ready_${round}_$llr_hold_count \
      -net_name hold_llr_ready_net_${round}_$llr_hold_count
    incr llr_hold_count
  }
  puts [format "eco: llr_ready hold, round %d: %d loads under %d ps at FF buffered" $round [llength $loads] $llr_hold_margin]
}
set_false_path -hold -from [get_ports llr_ready]
