# AHB input paths of one sign-off mode at SS and FF, on a database and its extracted parasitics

source [file dirname [info script]]/../scripts/session.tcl
source [file dirname [info script]]/../scripts/corners.tcl

set mode $::env(MODE)
read_db $::env(TIMING_DB)
set corners {SS FF}
read_corner_views $corners
set ::clock_tree_built 1
read_constraints [file join [file dirname $::env(SDC)] $mode.sdc]
foreach corner $corners {
  read_spef -corner $corner $::env(TIMING_SPEF)
}

# Worst slack in ps of the paths that the arguments select, or - for none
proc worst {corner delay args} {
  set ends [find_timing_paths {*}$args -path_delay $delay -scenes $corner -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return -
  }
  return [format %.1f [expr {[[lindex $ends 0] slack] * 1e12}]]
}

set rows {}
for {set bit 5} {$bit <= 11} {incr bit} {
  lappend rows "ahb_haddr\[$bit\]" [list -from [get_ports "ahb_haddr\[$bit\]"]]
}
set others [get_ports {ahb_hsel ahb_haddr[0] ahb_haddr[1] ahb_haddr[2] ahb_haddr[3] ahb_haddr[4] ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
lappend rows "other AHB inputs" [list -from $others]
set register [get_pins -of_objects [get_cells {u_regfile.data_index\[3\]$_SDFFE_PN0P_}] -filter "lib_pin_name == D"]
lappend rows "any input -> data_index\[3\]/D" [list -from [all_inputs] -to $register]
lappend rows "any start -> data_index\[3\]/D" [list -to $register]

set report $reports/eco1_ahb_$::env(LABEL)_$mode.rpt
set handle [open $report w]
puts $handle "$::env(LABEL), $mode mode, slack in ps"
puts $handle [format "%-32s %9s %9s %9s %9s" path "SS setup" "SS hold" "FF setup" "FF hold"]
foreach {label selection} $rows {
  set values {}
  foreach corner $corners {
    foreach delay {max min} {
      lappend values [worst $corner $delay {*}$selection]
    }
  }
  puts $handle [format "%-32s %9s %9s %9s %9s" $label {*}$values]
}
close $handle
puts [exec cat $report]
