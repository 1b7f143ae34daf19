# Spare cells into a routed database: fillers make room, spares and their tie cells go on the freed sites

source [file dirname [info script]]/../scripts/session.tcl

read_db $::env(SPARE_START)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# The level's plan sets spare_clusters: name, target x and y in um, region
# and the number of hold cells.
source $::env(SPARE_PLAN)

set cluster_cells {
  flop0 SDFHx1 flop1 SDFHx1 ao22 AO22x1 xor XOR2xp5 buf BUFx2 nand NAND2xp5
  nor NOR2xp33 inv0 INVx1 inv1 INVx1 tielo TIELOx1
}

global_route -start_incremental

# filler runs
# A run is a row's stretch of abutting fillers. Spares keep two sites from
# the cells at either end of a run, because routed pin access on M1 can
# reach a little past a cell's edge.
set margin [expr {2 * [[[lindex [$block getRows] 0] getSite] getWidth]}]
set fillers_by_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
  lassign [$inst getLocation] x y
  dict lappend fillers_by_row $y [list $x [[$inst getMaster] getWidth] $inst]
}
set runs {}
dict for {y fillers} $fillers_by_row {
  set run {}
  foreach filler [lsort -integer -index 0 $fillers] {
    lassign $filler x width inst
    if {[llength $run] && $x == [lindex $run 1]} {
      lset run 1 [expr {$x + $width}]
      lset run 3 end+1 $inst
    } else {
      if {[llength $run]} {
        lappend runs $run
      }
      set run [list $x [expr {$x + $width}] $y [list $inst] [$inst getOrient]]
    }
  }
  lappend runs $run
}

# routed wiring over the fillers
# The release's wires run over its fillers. SDFHx1 draws its pins and
# shapes on M2 across nearly its whole width, and every spare needs the M2
# above its pins for its tie net and for a later ECO, so a spare only goes
# where no wire or via on M1 or M2 comes within 0.1 um of it.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_base [tcl::mathfunc::min {*}[dict keys $fillers_by_row]]
set clear [expr {round(0.1 * $dbu)}]
set blocked {}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  set shapes [odb::dbWirePathItr]
  $shapes begin [$net getWire]
  while {[$shapes getNextPath $path]} {
    while {[$shapes getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        if {[[$via getBottomLayer] getName] ni {M1 M2}} continue
      } elseif {[[$shape getTechLayer] getName] ni {M1 M2}} {
        continue
      }
      set x0 [expr {[$shape xMin] - $clear}]
      set x1 [expr {[$shape xMax] + $clear}]
      set first [expr {int(floor(double([$shape yMin] - $clear - $row_base) / $row_height))}]
      set last [expr {int(floor(double([$shape yMax] + $clear - $row_base) / $row_height))}]
      for {set row $first} {$row <= $last} {incr row} {
        dict lappend blocked [expr {$row_base + $row * $row_height}] [list $x0 $x1]
      }
    }
  }
}

# Each run, less its margins, is cut where a wire comes near, on the site
# grid, and a piece that can hold the smallest spare is a stretch of its
# own.
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set pieces {}
foreach run $runs {
  lassign $run x0 x1 y fillers orient
  set from [expr {$x0 + $margin}]
  set end [expr {$x1 - $margin}]
  set cuts {}
  if {[dict exists $blocked $y]} {
    foreach cut [dict get $blocked $y] {
      lassign $cut c0 c1
      if {$c1 > $from && $c0 < $end} {
        lappend cuts $cut
      }
    }
  }
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut c0 c1
    set piece_end [expr {$x0 + ($c0 - $x0) / $site * $site}]
    if {$piece_end > $from} {
      lappend pieces [list $from $piece_end $y $fillers $orient]
    }
    set from [expr {max($from, $x0 + ($c1 - $x0 + $site - 1) / $site * $site)}]
  }
  if {$end > $from} {
    lappend pieces [list $from $end $y $fillers $orient]
  }
}
set runs {}
foreach piece $pieces {
  if {[lindex $piece 1] - [lindex $piece 0] >= 162} {
    lappend runs $piece
  }
}
puts "spare: [llength $runs] stretches of fillers clear of M1 and M2 wiring"

# cluster placement
# The first flop takes the clear stretch nearest the cluster's target,
# within 100 um, since a stretch clear of M2 as long as a flop can lie far
# from logic. The other cells, widest first, then take the clear stretch
# nearest that flop, within 20 um and 6 um. A stretch that a cell uses
# keeps its free end for the next cell, of this cluster or another.
set flop_window [expr {100 * $dbu}]
set window_x [expr {20 * $dbu}]
set window_y [expr {6 * $dbu}]
set added {}
set taken {}
set gone {}
set removed_fillers {}
set report_rows {}
foreach cluster $spare_clusters {
  lassign $cluster name target_x target_y region holds
  set tx [expr {round($target_x * $dbu)}]
  set ty [expr {round($target_y * $dbu)}]
  set cells $cluster_cells
  for {set index 0} {$index < $holds} {incr index} {
    lappend cells hold$index HB1xp67
  }
  set placed_cells {}
  set order {}
  foreach {role base} $cells {
    set master [$db findMaster [cell_name $base RVT]]
    if {$master eq "NULL"} {
      error "spare: no master for $base"
    }
    lappend order [list $role $master [$master getWidth]]
  }
  set limit_x $flop_window
  set limit_y $flop_window
  foreach item [lsort -integer -decreasing -index 2 $order] {
    lassign $item role master width
    set best {}
    for {set index 0} {$index < [llength $runs]} {incr index} {
      lassign [lindex $runs $index] x0 x1 y
      if {abs($y - $ty) > $limit_y || $x1 < $tx - $limit_x || $x0 > $tx + $limit_x} continue
      if {[dict exists $taken $index]} {
        lassign [dict get $taken $index] from to
      } else {
        set from $x0
        set to $x1
      }
      if {$to - $from < $width} continue
      set distance [expr {abs($from + $width / 2 - $tx) + abs($y - $ty)}]
      if {![llength $best] || $distance < [lindex $best 1]} {
        set best [list $index $distance $from $to]
      }
    }
    if {![llength $best]} {
      error "spare: no room for $name $role within [expr {$limit_x / $dbu}] um of [expr {double($tx) / $dbu}] [expr {double($ty) / $dbu}]"
    }
    lassign $best index - from to
    dict set taken $index [list [expr {$from + $width}] $to]
    lassign [lindex $runs $index] - - y - orient
    set inst [odb::dbInst_create $block $master ${name}_$role]
    $inst setOrient $orient
    $inst setLocation $from $y
    lappend placed_cells [list $inst $index $from [expr {$from + $width}]]
    if {$limit_x == $flop_window} {
      set tx [expr {$from + $width / 2}]
      set ty $y
      set limit_x $window_x
      set limit_y $window_y
    }
    lappend added $inst
    lappend report_rows [format "%-18s %-20s %9.3f %9.3f %s %s %s" [$inst getName] [$master getName] \
      [expr {double($from) / $dbu}] [expr {double($y) / $dbu}] $orient $name $region]
  }

  # fillers under the cluster's cells
  # Pieces of one run share its fillers, so a removed filler is remembered.
  foreach placed $placed_cells {
    lassign $placed inst index from to
    foreach filler [lindex $runs $index 3] {
      if {[dict exists $gone $filler]} continue
      lassign [$filler getLocation] x
      set end [expr {$x + [[$filler getMaster] getWidth]}]
      if {$end > $from && $x < $to} {
        dict set gone $filler 1
        lappend removed_fillers [$filler getName]
        odb::dbInst_destroy $filler
      }
    }
  }

  # tie net
  set tie [odb::dbNet_create $block ${name}_tie]
  [[$block findInst ${name}_tielo] findITerm L] connect $tie
  foreach placed $placed_cells {
    set inst [lindex $placed 0]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie
      }
    }
  }
}
foreach inst $added {
  $inst setPlacementStatus PLACED
}
puts "spare: [llength $spare_clusters] clusters, [llength $added] cells, [llength $removed_fillers] fillers removed"

# fill the ends of the freed stretches
set fillers {}
foreach vt $vt_list {
  foreach base {FILLER FILLERxp5} {
    lappend fillers [cell_name $base $vt]
  }
}
filler_placement -prefix SPARE_FILLER_ $fillers
check_placement -verbose
global_connect
check_supplies $reports/spare_supplies.rpt

global_route -end_incremental -congestion_report_file $reports/spare_congestion.rpt

# reports
set spare_area 0.0
foreach inst $added {
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set handle [open $reports/spare_insert.rpt w]
puts $handle "start database $::env(SPARE_START)"
puts $handle "clusters [llength $spare_clusters]"
puts $handle "cells added [llength $added]"
puts $handle [format "spare area %.3f um2" $spare_area]
puts $handle "fillers removed [llength $removed_fillers]"
puts $handle "nets added [llength $spare_clusters]"
foreach row $report_rows {
  puts $handle $row
}
close $handle
set handle [open $reports/spare_fillers_removed.txt w]
puts $handle [join [lsort $removed_fillers] \n]
close $handle
puts [exec head -6 $reports/spare_insert.rpt]

write_db $out_dir/5_1_patch.odb
