# Slow and fast corners in one session, for the stages after placement

# The register file macros have one typical view, which both corners read.
# OpenSTA keeps the first copy and warns (STA-1140) for the second.
proc read_corner_views {corners} {
  global vt_list macros platform_dir
  define_corners {*}$corners
  source $platform_dir/liberty_suppressions.tcl
  foreach corner $corners {
    foreach file [concat [cell_liberty $corner $vt_list] [macro_liberty $macros] [block_views _$corner.lib]] {
      read_liberty -corner $corner $file
    }
  }
}

# Worst setup and hold slack and their negative totals in ps, one line a
# corner, appended to the report and printed
proc report_corner_timing {report title corners} {
  set handle [open $report a]
  puts $handle $title
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    set line [format "  %-3s setup %7.1f  TNS %9.1f  hold %7.1f  THS %9.1f" $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
    puts $handle $line
    puts $line
  }
  close $handle
}

# Clock skew and insertion delay of every corner
proc report_clock_tree {report corners} {
  foreach corner $corners {
    report_clock_skew -setup -scenes $corner -digits 1 >> $report
    report_clock_skew -hold -scenes $corner -digits 1 >> $report
    report_clock_latency -scenes $corner -digits 1 >> $report
  }
  puts [exec cat $report]
}

# Area of the hold buffers that timing repair added, as a share of the
# cell area (taps and macros left out)
proc report_hold_buffers {report limit} {
  set hold_area 0.0
  set hold_count 0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match hold* [$inst getName]]} continue
    set master [$inst getMaster]
    set hold_area [expr {$hold_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr hold_count
  }
  set share [expr {$hold_area / [dict get [instance_areas] cells]}]
  set handle [open $report w]
  puts $handle [format "hold buffers %d, %.1f um2, %.2f%% of cell area (limit %.0f%%)" $hold_count $hold_area [expr {100 * $share}] [expr {100 * $limit}]]
  close $handle
  puts [exec cat $report]
  if {$share >= $limit} {
    error [format "hold buffers take %.2f%% of the cell area, over %.0f%%" [expr {100 * $share}] [expr {100 * $limit}]]
  }
}
