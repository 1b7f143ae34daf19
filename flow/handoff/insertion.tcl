# Clock insertion delay of a routed level at one corner, func constraints

source [file dirname [info script]]/../scripts/session.tcl

set corner $::env(CORNER)
set report $::env(REPORT)

read_db $out_dir/6_final.odb
read_liberty_views $corner
set ::clock_tree_built 1
read_constraints $::env(SDC)
unset_timing_derate
source $platform_dir/setRC.tcl
read_spef $out_dir/6_final.spef

# Earliest or latest rising arrival at a clock pin, in the library's ps
proc clock_pin_arrival {pin kind} {
  set value [get_property $pin arrival_${kind}_rise]
  if {![string is double -strict $value]} {
    error "insertion: no $kind arrival at [get_full_name $pin]"
  }
  return $value
}

proc arrival_range {pins} {
  set earliest {}
  set latest {}
  foreach pin $pins {
    set early [clock_pin_arrival $pin min]
    set late [clock_pin_arrival $pin max]
    if {$earliest eq {} || $early < $earliest} {
      set earliest $early
    }
    if {$latest eq {} || $late > $latest} {
      set latest $late
    }
  }
  return [list $earliest $latest]
}

# register clock pins of each clock
# The partitions' clock pins are listed apart, because each partition adds
# its own tree below them, which its timing view states.
set handle [open $report w]
puts $handle [format "%-8s %-12s %6s %8s %8s" corner clock pins earliest latest]
foreach clock {clk_core clk_fabric scan_clk} {
  set pins {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -clock_pins] {
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {![$master isBlock]} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    error "insertion: $clock reaches no register"
  }
  lassign [arrival_range $pins] earliest latest
  puts $handle [format "%-8s %-12s %6d %8.1f %8.1f" $corner $clock [llength $pins] $earliest $latest]
}
set partition_pins [get_pins -quiet u_part*/clk]
if {[llength $partition_pins]} {
  lassign [arrival_range $partition_pins] earliest latest
  puts $handle [format "%-8s %-12s %6d %8.1f %8.1f" $corner u_part*/clk [llength $partition_pins] $earliest $latest]
}

# The partition's own tree below its clock pin, as its view states it
foreach view [block_views _$corner.lib] {
  set view_handle [open $view]
  set text [read $view_handle]
  close $view_handle
  set values {}
  foreach kind {min max} {
    set pattern [format {%s_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $kind]
    if {![regexp $pattern $text -> value]} {
      error "insertion: no ${kind}_clock_tree_path in $view"
    }
    lappend values $value
  }
  puts $handle [format "%-8s %-12s %6s %8.1f %8.1f" $corner "[file rootname [file tail $view]] tree" - {*}$values]
}
close $handle
puts [exec cat $report]
