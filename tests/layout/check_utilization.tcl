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

if {![info exists ::env(SPARE_ODB)]} {
  note utilization [format "%.2f%% (limit %.1f%% to %.1f%%)" $percent \
    [expr {$target_pct - $band_pct}] [expr {$target_pct + $band_pct}]]
  if {abs($percent - $target_pct) > $band_pct} {
    write_report [format "$title FAIL: utilization %.2f%% is outside %.1f%% +/- %.1f points" $percent $target_pct $band_pct]
    exit 1
  }
  write_report [format "$title PASS: utilization %.2f%%, target %.1f%% +/- %.1f points" $percent $target_pct $band_pct]
  exit 0
}

# spare cells
# The spares are placed on the routed level, after the placement stage, so
# their area is read from the spare database and added to the placed figure
# as if they had been placed with the rest. Every spare_* instance counts,
# tie cells included. The sum must stay 0.05 points clear of both edges of
# the band.
set margin_pct 0.05
set spare_odb $::env(SPARE_ODB)
note placed [format "%.2f%%" $percent]
note "spare database" $spare_odb
if {![file exists $spare_odb]} {
  write_report "$title FAIL: the spare database $spare_odb is missing"
  exit 1
}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    write_report "$title FAIL: $odb already holds spare [$inst getName], so the spares would count twice"
    exit 1
  }
}
set spare_db [odb::dbDatabase_create]
odb::read_db $spare_db $spare_odb
set spare_block [[$spare_db getChip] getBlock]
set spare_core [$spare_block getCoreArea]
if {[$spare_block getName] ne [$block getName] || [$spare_core dx] != [$core dx] || [$spare_core dy] != [$core dy]} {
  write_report "$title FAIL: $spare_odb holds [$spare_block getName] on another core than $odb"
  exit 1
}
set spare_count 0
set spare_area 0.0
foreach inst [$spare_block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set master [$inst getMaster]
  incr spare_count
  set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
if {!$spare_count} {
  write_report "$title FAIL: $spare_odb holds no spare_* instance"
  exit 1
}
set spare_pct [expr {100.0 * $spare_area / $core_area}]
set total_pct [expr {$percent + $spare_pct}]
set low_pct [expr {$target_pct - $band_pct + $margin_pct}]
set high_pct [expr {$target_pct + $band_pct - $margin_pct}]
note "spare area" [format "%d instances, %.3f um2, %.3f points" $spare_count $spare_area $spare_pct]
note utilization [format "%.3f%% with spares (limit %.2f%% to %.2f%%)" $total_pct $low_pct $high_pct]

if {$total_pct < $low_pct || $total_pct > $high_pct} {
  write_report [format "$title FAIL: utilization %.3f%% is outside %.2f%% to %.2f%% with %d spares counted" $total_pct $low_pct $high_pct $spare_count]
  exit 1
}
write_report [format "$title PASS: utilization %.3f%% with %d spares (placed %.2f%%, spares %.3f points), limit %.2f%% to %.2f%%" \
  $total_pct $spare_count $percent $spare_pct $low_pct $high_pct]
