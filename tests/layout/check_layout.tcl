# SLVT share, hold buffer area, utilization and cell counts of a level

set design $::env(DESIGN)
set odb $::env(ODB)
set report $::env(REPORT)
set title "LAYOUT $design"
set slvt_max_pct 28.0
set hold_max_pct 8.0
set lines {}
set failures {}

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

# instances by kind
# Cells are the standard cells that the netlist and the repairs placed.
# Fillers (CORE_SPACER), taps and end caps, and macros (BLOCK) are counted
# apart. Hold buffers are the resizer's hold* instances, an ECO's
# eco<N>_hold* buffers and any HB delay cell, as the flow's own count
# takes them.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set counts {cells 0 slvt 0 lvt 0 rvt 0 flops 0 buffers 0 inverters 0 hold 0 macros 0 taps 0 fillers 0}
set areas {cells 0.0 slvt 0.0 hold 0.0 macros 0.0 taps 0.0 fillers 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  set type [$master getType]
  if {[$master isBlock]} {
    set kind macros
  } elseif {$type eq "CORE_SPACER"} {
    set kind fillers
  } elseif {$type in {CORE_WELLTAP ENDCAP} || [string match ENDCAP* $type]} {
    set kind taps
  } else {
    set kind cells
  }
  dict incr counts $kind
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
  if {$kind ne "cells"} continue

  switch -glob $name {
    *_SL {
      dict incr counts slvt
      dict set areas slvt [expr {[dict get $areas slvt] + $area}]
    }
    *_L { dict incr counts lvt }
    *_R { dict incr counts rvt }
  }
  switch -glob $name {
    SDF* - DFF* { dict incr counts flops }
    BUF* - HB* { dict incr counts buffers }
    INV* { dict incr counts inverters }
  }
  if {[regexp {^(hold|eco[0-9]+_hold)} [$inst getName]] || [string match HB* $name]} {
    dict incr counts hold
    dict set areas hold [expr {[dict get $areas hold] + $area}]
  }
}

set cells [dict get $counts cells]
set cell_area [dict get $areas cells]
if {!$cells || $cell_area <= 0} {
  write_report "$title FAIL: no standard cells in $odb"
  exit 1
}

# counts
note cells [format "%d, %.1f um2" $cells $cell_area]
note by_vt [format "LVT %d, RVT %d, SLVT %d" [dict get $counts lvt] [dict get $counts rvt] [dict get $counts slvt]]
note flops [dict get $counts flops]
note buffers [format "%d, and %d inverters" [dict get $counts buffers] [dict get $counts inverters]]
note macros [format "%d, %.1f um2" [dict get $counts macros] [dict get $areas macros]]
note taps [format "%d, %.1f um2" [dict get $counts taps] [dict get $areas taps]]
note fillers [format "%d, %.1f um2" [dict get $counts fillers] [dict get $areas fillers]]

# utilization
# Standard cells and macros over the core, fillers and taps left out
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + [dict get $areas macros]) / $core_area}]
note core [format "%.3f x %.3f um, %.1f um2" [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}] $core_area]
note utilization [format "%.1f%% (cells and macros over the core, without fillers and taps)" $utilization]

# SLVT share
# The cap counts cells. The area share is given beside it.
set slvt_pct [expr {100.0 * [dict get $counts slvt] / $cells}]
set slvt_area_pct [expr {100.0 * [dict get $areas slvt] / $cell_area}]
note slvt [format "%d of %d cells, %.2f%% (limit %.0f%%), %.2f%% of cell area" \
  [dict get $counts slvt] $cells $slvt_pct $slvt_max_pct $slvt_area_pct]
if {$slvt_pct > $slvt_max_pct} {
  lappend failures [format "SLVT %.2f%% of cells over %.0f%%" $slvt_pct $slvt_max_pct]
}

# hold buffers
# Their share is of the standard cell area, macros left out.
set hold_pct [expr {100.0 * [dict get $areas hold] / $cell_area}]
note hold_buffers [format "%d, %.1f um2, %.2f%% of cell area (limit under %.0f%%)" \
  [dict get $counts hold] [dict get $areas hold] $hold_pct $hold_max_pct]
if {$hold_pct >= $hold_max_pct} {
  lappend failures [format "hold buffers %.2f%% of cell area, not under %.0f%%" $hold_pct $hold_max_pct]
}

set figures [format "SLVT %.2f%% of cells, hold buffers %.2f%% of cell area, utilization %.1f%%" $slvt_pct $hold_pct $utilization]
if {[llength $failures]} {
  write_report "$title FAIL: [join $failures {, }] ($figures)"
  exit 1
}
write_report "$title PASS: $figures"
