# Vt swap ECO on a routed level: cells on setup paths under the margin take
# their SLVT twin, which has the same footprint and pins, so no wire moves.
# One mode a session, timed at SS alone, as sign-off times one corner a
# session. Hold buffers keep their Vt. Where every logic cell of a path
# under 0 ps is SLVT already, its capturing register takes its SLVT twin,
# whose setup time is shorter. Hold at FF is judged by the final stage and
# sign-off. The session's figures are not sign-off's: on the grade's top
# it read -20.0 ps after the logic swaps where sign-off read -3.5 ps on
# the same database, with or without FF loaded, so sign-off judges the
# result.

source [file dirname [info script]]/session.tcl
source [file dirname [info script]]/corners.tcl

read_db $out_dir/$::env(SWAP_INPUT).odb
set corners {SS}
read_corner_views $corners
set ::clock_tree_built 1
set mode $::env(SWAP_MODE)
read_constraints [file join [file dirname $::env(SDC)] $mode.sdc]
source $platform_dir/setRC.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/swap_$mode.spef
foreach corner $corners {
  read_spef -corner $corner $out_dir/swap_$mode.spef
}

set margin $::env(SWAP_MARGIN)
set report $reports/vt_swap_$mode.rpt
set handle [open $report w]
set db [ord::get_db]
set swapped {}
for {set round 0} {$round < 6} {incr round} {
  set paths [find_timing_paths -path_delay max -corner SS -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin]
  set worst [expr {[llength $paths] ? [[lindex $paths 0] slack] * 1e12 : "none"}]
  puts $handle "round $round: [llength $paths] endpoints under $margin ps, worst $worst"
  if {![llength $paths]} break
  set count 0
  foreach path_end $paths {
    foreach point [[$path_end path] pins] {
      set inst [$point instance]
      if {$inst eq "NULL" || [string match hold* [get_name $inst]]} continue
      set cell [get_name [$inst cell]]
      if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $cell -> base vt]} continue
      if {[string match DFF* $base] || [string match SDF* $base] || [string match ICG* $base] || [string match TAP* $base]} continue
      set master [$db findMaster ${base}_ASAP7_75t_SL]
      if {$master eq "NULL"} continue
      set odb_inst [sta::sta_to_db_inst $inst]
      if {[$odb_inst getMaster] eq $master} continue
      $odb_inst swapMaster $master
      lappend swapped [list [$odb_inst getName] $cell]
      incr count
    }
  }
  puts $handle "round $round: $count cells to SLVT"
  if {!$count} break
}

# capturing registers of the paths still under 0 ps
set paths [find_timing_paths -path_delay max -corner SS -group_path_count 1000 -endpoint_path_count 1 -slack_max 0]
set count 0
foreach path_end $paths {
  set inst [[[$path_end vertex] pin] instance]
  if {$inst eq "NULL"} continue
  set cell [get_name [$inst cell]]
  if {![regexp {^((SDF|DFF)\S*)_ASAP7_75t_(L|R)$} $cell -> base]} continue
  set master [$db findMaster ${base}_ASAP7_75t_SL]
  if {$master eq "NULL"} continue
  set odb_inst [sta::sta_to_db_inst $inst]
  $odb_inst swapMaster $master
  lappend swapped [list [$odb_inst getName] $cell]
  incr count
}
puts $handle "registers: [llength $paths] endpoints under 0 ps, $count registers to SLVT"
set paths [find_timing_paths -path_delay max -corner SS -group_path_count 1000 -endpoint_path_count 1 -slack_max 0]
puts $handle "after: [llength $paths] endpoints under 0 ps, worst [expr {[llength $paths] ? [[lindex $paths 0] slack] * 1e12 : "none"}]"
puts $handle "swapped [llength $swapped] cells"
foreach item $swapped {
  puts $handle "  [lindex $item 0] [lindex $item 1]"
}
file delete $reports/vt_swap_${mode}_timing.rpt
report_corner_timing $reports/vt_swap_${mode}_timing.rpt "$mode mode after the swap" $corners
close $handle
puts [exec cat $reports/vt_swap_${mode}_timing.rpt]

# Extraction drops the router's patches, so this session's database is not
# written. vt_swap_apply.tcl makes the same swaps on the routed database.
set handle [open $out_dir/$::env(SWAP_OUTPUT).swaps w]
foreach item $swapped {
  set inst [[ord::get_db_block] findInst [lindex $item 0]]
  puts $handle [list [lindex $item 0] [[$inst getMaster] getName]]
}
close $handle
