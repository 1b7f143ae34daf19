# Supply pins of a level's abstract, cut where the level's grid feeds them
#
# write_abstract_lef draws each supply pin as the whole M6 strap. A tool
# that takes a hardened block's current at the centre of each pin shape
# then puts all of the block's current on the middle column of its straps,
# while the level's M5 straps feed every M6 strap through a V5 array at
# each crossing. split_supply_pins rewrites each M6 rectangle of a supply
# pin as abutting pieces, one for each V5 landing on that strap and
# holding it: the cuts between pieces lie halfway between neighbouring
# landings, the first and last pieces reach the strap's ends. The pieces
# are separate shapes of the same port, so their union is the old
# rectangle. The other lines of the abstract are kept as written.

# x centres (database units) of the M5-M6 vias of a supply net, by the
# y centre of the M6 strap that each lands on
proc supply_landings {block netname} {
  set landings [dict create]
  set net [$block findNet $netname]
  if {$net eq "NULL" || $net eq ""} {
    error "pin pieces: net $netname not found"
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via ne "NULL" && $via ne ""} {
        set bottom [[$via getBottomLayer] getName]
        set top [[$via getTopLayer] getName]
      } else {
        set via [$box getTechVia]
        set bottom [[$via getBottomLayer] getName]
        set top [[$via getTopLayer] getName]
      }
      if {$bottom ne "M5" || $top ne "M6"} continue
      set xc [expr {([$box xMin] + [$box xMax]) / 2}]
      set yc [expr {([$box yMin] + [$box yMax]) / 2}]
      dict lappend landings $yc $xc
    }
  }
  return $landings
}

# Rewrite the M6 rectangles of the supply pins of $lef in place. Returns a
# dict of net -> {rectangles pieces}.
proc split_supply_pins {lef block nets} {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set x0 [$die xMin]
  set y0 [$die yMin]
  foreach netname $nets {
    set landings($netname) [supply_landings $block $netname]
  }
  set handle [open $lef]
  set lines [split [read $handle] \n]
  close $handle

  set out {}
  set pin ""
  set layer ""
  set counts [dict create]
  foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set pin [expr {$name in $nets ? $name : ""}]
      set layer ""
    } elseif {$pin ne "" && [regexp "^\\s*END\\s+$pin\\s*$" $line]} {
      set pin ""
    } elseif {$pin ne "" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
      set layer $name
    } elseif {$pin ne "" && $layer eq "M6" && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent lx ly ux uy]} {
      # the rectangle in database units of the level
      set rx1 [expr {round($lx * $dbu) + $x0}]
      set ry1 [expr {round($ly * $dbu) + $y0}]
      set rx2 [expr {round($ux * $dbu) + $x0}]
      set ry2 [expr {round($uy * $dbu) + $y0}]
      set xs {}
      dict for {yc list} $landings($pin) {
        if {$yc < $ry1 || $yc > $ry2} continue
        foreach xc $list {
          if {$xc > $rx1 && $xc < $rx2} {
            lappend xs $xc
          }
        }
      }
      set xs [lsort -integer -unique $xs]
      if {[llength $xs] == 0} {
        error "pin pieces: no M5-M6 via lands on the $pin pin at $line"
      }
      set cuts [list $rx1]
      for {set i 1} {$i < [llength $xs]} {incr i} {
        lappend cuts [expr {([lindex $xs [expr {$i - 1}]] + [lindex $xs $i]) / 2}]
      }
      lappend cuts $rx2
      for {set i 0} {$i < [llength $xs]} {incr i} {
        set a [lindex $cuts $i]
        set b [lindex $cuts [expr {$i + 1}]]
        lappend out [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent \
          [expr {double($a - $x0) / $dbu}] $ly [expr {double($b - $x0) / $dbu}] $uy]
      }
      dict incr counts $pin.rects
      dict incr counts $pin.pieces [llength $xs]
      continue
    }
    lappend out $line
  }
  foreach netname $nets {
    if {![dict exists $counts $netname.rects]} {
      error "pin pieces: no M6 rectangle of pin $netname in $lef"
    }
  }
  set handle [open $lef w]
  puts -nonewline $handle [join $out \n]
  close $handle
  return $counts
}
