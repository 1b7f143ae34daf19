# Placed utilization of a level against its floorplan target

source flow/scripts/session.tcl

set odb $::env(ODB)
set report $::env(REPORT)
set title "UTILIZATION $design"
set band_pct 0.5
set lines {}

proc note {key value} {
  global lines
  lappend lines [format "%-16s %s" $key $value]
}

proc write_report {verdict} {
  global report lines
  set handle [open $report w]
  puts $handle [join $lines \n]
  puts $handle $verdict
  close $handle
  puts [join $lines \n]
  puts $verdict
}

if {![file exists $odb]} {
  write_report "$title FAIL: $odb is missing"
  exit 1
}
read_db $odb
note level $design
note database $odb

# The flow's own measure, as its floorplan report gives it: cells, taps and
# macros over the core, fillers left out
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set areas [instance_areas]
set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
set percent [expr {100.0 * $used / $core_area}]
set target_pct [expr {100.0 * $utilization}]
note core [format "%.3f x %.3f um, %.1f um2" [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}] $core_area]
note areas [format "cells %.1f um2, taps %.1f um2, macros %.1f um2" {*}[dict values $areas]]
note utilization [format "%.2f%% (limit %.1f%% to %.1f%%)" $percent \
  [expr {$target_pct - $band_pct}] [expr {$target_pct + $band_pct}]]

if {abs($percent - $target_pct) > $band_pct} {
  write_report [format "$title FAIL: utilization %.2f%% is outside %.1f%% +/- %.1f points" $percent $target_pct $band_pct]
  exit 1
}
write_report [format "$title PASS: utilization %.2f%%, target %.1f%% +/- %.1f points" $percent $target_pct $band_pct]
