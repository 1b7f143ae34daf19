# OpenROAD session setup and checks shared by the stages

source $::env(LEVEL_DIR)/settings.tcl
source [file dirname [info script]]/platform.tcl
set_thread_count $::env(THREADS)

set out_dir $::env(OUT_DIR)
set reports $out_dir/reports
file mkdir $reports
set first_vt [lindex $vt_list 0]

proc read_liberty_views {corner} {
  global vt_list macros platform_dir
  source $platform_dir/liberty_suppressions.tcl
  foreach file [concat [cell_liberty $corner $vt_list] [macro_liberty $macros] [block_views _$corner.lib]] {
    read_liberty $file
  }
}

proc apply_dont_use {} {
  global dont_use
  foreach pattern $dont_use {
    set_dont_use [get_lib_cells -quiet */$pattern]
  }
}

# Areas in um2 of standard cells, taps and macros, fillers left out
proc instance_areas {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set areas {cells 0.0 taps 0.0 macros 0.0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      dict set areas macros [expr {[dict get $areas macros] + $area}]
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP}} {
      dict set areas taps [expr {[dict get $areas taps] + $area}]
    } else {
      dict set areas cells [expr {[dict get $areas cells] + $area}]
    }
  }
  return $areas
}

proc report_floorplan {report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set areas [instance_areas]
  set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
  set handle [open $report w]
  puts $handle [format "die %.3f x %.3f um" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
  puts $handle [format "core %.3f x %.3f um, %.1f um2" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $core_area]
  puts $handle [format "cells %.1f um2, taps %.1f um2, macros %.1f um2" {*}[dict values $areas]]
  puts $handle [format "utilization %.1f%%" [expr {100.0 * $used / $core_area}]]
  close $handle
  puts [exec cat $report]
}

# constraints
# While the SDC is read, an object query that matches nothing is an error, so
# that a renamed port or cell can't silently drop a constraint.
set strict_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

proc read_constraints {file} {
  global strict_queries
  foreach query $strict_queries {
    rename ::$query ::loose_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::loose_QUERY {*}$args]
      if {![llength $found]} {
        error "QUERY $args matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $file} message options]
  foreach query $strict_queries {
    rename ::$query {}
    rename ::loose_$query ::$query
  }
  if {$failed} {
    return -options $options $message
  }
}

# A port bounded by set_max_delay alone, such as an asynchronous input, has
# no port delay, which check_setup counts as missing. Ports are judged by
# the unconstrained endpoint check instead.
proc check_constraints {report} {
  if {![check_setup -verbose -multiple_clock -no_clock -unconstrained_endpoints -loops -generated_clocks > $report]} {
    error "check_setup found unclocked, unconstrained or looping paths, see $report"
  }
}

# supplies
proc check_supplies {report} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  set handle [open $report w]
  puts $handle "unconnected supply pins: [llength $open]"
  puts $handle [join $open \n]
  close $handle
  if {[llength $open]} {
    error "[llength $open] supply pins are unconnected, see $report"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $report.$net
  }
}

# macros
proc check_macros {report} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    foreach value [list [$box xMin] [$box yMin]] {
      if {$value % $grid} {
        lappend faults "$name is off the manufacturing grid"
      }
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name $box
  }
  set handle [open $report w]
  puts $handle "macro faults: [llength $faults]"
  puts $handle [join $faults \n]
  close $handle
  if {[llength $faults]} {
    error "illegal macro placement, see $report"
  }
}

# timing
# One line for each of the worst setup paths: slack in ps, cell stages after
# the launching flop, start and end pins. Flop names begin with their unit.
proc report_paths {report count} {
  set handle [open $report w]
  puts $handle [format "%8s %6s  %s -> %s" slack levels startpoint endpoint]
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set path [$path_end path]
    set start [[$path start_path] pin]
    set levels 0
    foreach pin [$path pins] {
      if {$pin eq $start} break
      if {[get_property $pin direction] eq "output"} {
        incr levels
      }
    }
    set slack [expr {[$path_end slack] * 1e12}]
    puts $handle [format "%8.1f %6d  %s -> %s" $slack $levels [get_full_name $start] [get_full_name [$path_end pin]]]
  }
  close $handle
}

# cells
# Cell counts leave out taps, fillers and macros, and the SLVT share is
# checked against its cap.
proc report_cells {report} {
  global slvt_max_share
  set counts {cells 0 slvt 0 lvt 0 rvt 0 scan 0 plain_flops 0 buffers 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
    dict incr counts cells
    switch -glob $name {
      *_SL { dict incr counts slvt }
      *_L { dict incr counts lvt }
      *_R { dict incr counts rvt }
    }
    switch -glob $name {
      SDFH* { dict incr counts scan }
      DFF* { dict incr counts plain_flops }
      BUFx* - HB* { dict incr counts buffers }
    }
  }
  set share [expr {double([dict get $counts slvt]) / [dict get $counts cells]}]
  set handle [open $report w]
  dict for {key value} $counts {
    puts $handle [format "%-12s %d" $key $value]
  }
  puts $handle [format "%-12s %.1f%%" slvt_share [expr {100 * $share}]]
  close $handle
  puts [exec cat $report]
  if {$share > $slvt_max_share} {
    error [format "SLVT share %.1f%% is over the cap of %.0f%%" [expr {100 * $share}] [expr {100 * $slvt_max_share}]]
  }
}
