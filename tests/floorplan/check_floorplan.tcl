# Floorplan and scan targets of a placed level, checked on its database
#   openroad -exit check_floorplan.tcl   with ODB, TARGETS and optionally FAULT set
# FAULT plants one error in the loaded database first, to show that the
# check fails on a bad input.

source $::env(TARGETS)
read_db $::env(ODB)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}

proc fail {text} {
  global failures
  lappend failures $text
  puts "FAIL $text"
}

proc um {value} {
  global dbu
  return [expr {$value / $dbu}]
}

# planted faults
if {[info exists ::env(FAULT)]} {
  switch $::env(FAULT) {
    macro_orientation {
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
          $inst setPlacementStatus PLACED
          $inst setOrient MX
          break
        }
      }
    }
    pin_side {
      place_pin -pin_name $fault_pin -layer M5 -location [list [um [expr {[$die xMin] + [$die dx] / 2}]] 0] -pin_size {0.072 0.288}
    }
    plain_flop {
      odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R] planted_flop
    }
    default {
      error "unknown fault $::env(FAULT)"
    }
  }
}

# outline
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_width / $core_height}]
puts [format "core %.2f x %.2f um, aspect %.2f" $core_width $core_height $aspect]
if {$aspect < [lindex $aspect_range 0] || $aspect > [lindex $aspect_range 1]} {
  fail [format "core aspect %.2f is outside %s" $aspect $aspect_range]
}

# utilization
set used 0.0
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type in {CORE_SPACER}} continue
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isSequential] && ![$master isBlock]} {
    lappend flops $inst
  }
}
set utilization [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]
puts [format "utilization %.1f%%" $utilization]
if {$utilization < [lindex $utilization_range 0] || $utilization > [lindex $utilization_range 1]} {
  fail [format "utilization %.1f%% is outside %s" $utilization $utilization_range]
}

# macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != $macro_count} {
  fail "[llength $macros] macros, expected $macro_count"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {$macro_orientations ne "" && [$inst getOrient] ni $macro_orientations} {
    fail "$name is placed [$inst getOrient], allowed $macro_orientations"
  }
  if {$macro_edge eq "south" && [$box yMin] != [$core yMin]} {
    fail [format "%s is %.3f um above the south core edge" $name [um [expr {[$box yMin] - [$core yMin]}]]]
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
}

# rows of hardened blocks: orientation by row and plain channels between them
if {[info exists row_orientations]} {
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  set rows {}
  foreach inst $macros {
    set box [$inst getBBox]
    set row [expr {[$box yMin] < $middle ? "south" : "north"}]
    set wanted [dict get $row_orientations $row]
    if {[$inst getOrient] ne $wanted} {
      fail "[$inst getName] in the $row row is placed [$inst getOrient], expected $wanted"
    }
    dict lappend rows $row [list [$box xMin] [$box xMax] [$inst getName]]
  }
  dict for {row members} $rows {
    set members [lsort -integer -index 0 $members]
    if {[llength $members] != $row_length} {
      fail "[llength $members] blocks in the $row row, expected $row_length"
    }
    for {set index 1} {$index < [llength $members]} {incr index} {
      set gap [um [expr {[lindex $members $index 0] - [lindex $members [expr {$index - 1}] 1]}]]
      if {$gap > $max_channel} {
        fail [format "channel of %.2f um before %s, over %.1f um" $gap [lindex $members $index 2] $max_channel]
      }
    }
  }
}

# keep-outs: no standard cell within the halo of a macro
set halo [expr {round($macro_keepout * $dbu)}]
foreach macro [expr {$macro_keepout > 0 ? $macros : {}}] {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  set inside 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
    set cell [$inst getBBox]
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMin] < $y1 && [$cell yMax] > [$box yMin]} {
      incr inside
    }
  }
  if {$inside} {
    fail "$inside cells lie within $macro_keepout um of [$macro getName]"
  }
}

# pins
set die_edges [list south [$die yMin] north [$die yMax] west [$die xMin] east [$die xMax]]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        if {$layer ne $supply_pin_layer} {
          fail "supply pin $name on $layer, expected $supply_pin_layer"
        }
        continue
      }
      set side ""
      if {[$box yMax] == [$die yMax]} { set side north }
      if {[$box yMin] == [$die yMin]} { set side south }
      if {[$box xMin] == [$die xMin]} { set side west }
      if {[$box xMax] == [$die xMax]} { set side east }
      set wanted ""
      foreach {pattern edge} $pin_sides {
        if {[string match $pattern $name]} {
          set wanted $edge
          break
        }
      }
      if {$side ne $wanted} {
        fail "pin $name is on the '$side' edge, expected $wanted"
      }
      if {$layer ni $pin_layers} {
        fail "pin $name on $layer, allowed $pin_layers"
      }
    }
  }
}
foreach {name share} $centred_pins {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "no pin $name"
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set offset [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0) / [$die dx]}]
  if {$offset > $share} {
    fail [format "pin %s is %.1f%% of the width off the middle" $name [expr {100 * $offset}]]
  }
}

# routing layers of the flow
source $flow_settings
set top_layer [lindex $signal_layers end]
if {$top_layer ne $routing_top_layer} {
  fail "the flow routes signals up to $top_layer, expected $routing_top_layer"
}

# scan flops
set plain {}
foreach inst $flops {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] || [string match ICG* $master]} continue
  set listed 0
  foreach pattern $non_scan {
    if {[string match $pattern [$inst getName]]} {
      set listed 1
    }
  }
  if {!$listed} {
    lappend plain "[$inst getName] ($master)"
  }
}
puts "flops [llength $flops], not scan [llength $plain]"
if {[llength $plain]} {
  fail "[llength $plain] flops are not scan flops and not listed: [lrange $plain 0 4]"
}

if {[llength $failures]} {
  puts "FLOORPLAN CHECK FAIL: [llength $failures] failures"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
