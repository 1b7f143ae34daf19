# Held nets close to the ECO's wires after the last routing round

source [file dirname [info script]]/../scripts/session.tcl

read_db $out_dir/5_eco.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file delete $out_dir/spare_route_close

# The routing session looks for held shapes within 0.1 um of a new wire
# only after its first round, and a later round can route an ECO net past a
# held wire that the router does not check against (sign-off found a
# corner spacing on M3 in run eco3-02). So the routed database is searched
# again, and a held net that is close goes to the router in another pass.
proc read_list {path} {
  if {![file exists $path]} {
    return {}
  }
  set handle [open $path]
  set names [split [string trim [read $handle]] \n]
  close $handle
  return $names
}

set ecos {}
foreach name [read_list $out_dir/spare_route_nets.txt] {
  dict set ecos $name 1
}
set free {}
foreach name [read_list $out_dir/spare_route_free.txt] {
  dict set free $name 1
}
if {![dict size $ecos]} {
  error "close check: no routed nets in $out_dir/spare_route_nets.txt"
}

proc net_boxes {net} {
  set boxes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set shapes [odb::dbWirePathItr]
  $shapes begin $wire
  while {[$shapes getNextPath $path]} {
    while {[$shapes getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        set x [expr {[$shape xMin] - [$box xMin]}]
        set y [expr {[$shape yMin] - [$box yMin]}]
        foreach via_box [$via getBoxes] {
          lappend boxes [list [[$via_box getTechLayer] getName] [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
            [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
        }
      } else {
        lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $boxes
}

# ECO wires in 2 um bins per layer
set gap [expr {round(0.1 * $dbu)}]
set bin [expr {round(2 * $dbu)}]
set eco_bins {}
set eco_shapes 0
foreach name [dict keys $ecos] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "close check: routed net $name is not in the database"
  }
  foreach box [net_boxes $net] {
    lassign $box layer x0 y0 x1 y1
    incr eco_shapes
    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
      for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
        dict lappend eco_bins $layer,$bx,$by [list $x0 $y0 $x1 $y1]
      }
    }
  }
}

# Held nets, those neither routed nor freed by a round, against them
set close {}
set held 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[dict exists $ecos $name] || [dict exists $free $name]} continue
  incr held
  set near 0
  foreach box [net_boxes $net] {
    lassign $box layer x0 y0 x1 y1
    for {set bx [expr {($x0 - $gap) / $bin}]} {!$near && $bx <= ($x1 + $gap) / $bin} {incr bx} {
      for {set by [expr {($y0 - $gap) / $bin}]} {!$near && $by <= ($y1 + $gap) / $bin} {incr by} {
        if {![dict exists $eco_bins $layer,$bx,$by]} continue
        foreach eco_box [dict get $eco_bins $layer,$bx,$by] {
          lassign $eco_box nx0 ny0 nx1 ny1
          if {$x1 + $gap > $nx0 && $x0 - $gap < $nx1 && $y1 + $gap > $ny0 && $y0 - $gap < $ny1} {
            set near 1
            break
          }
        }
      }
    }
    if {$near} break
  }
  if {$near} {
    lappend close $name
  }
}

set handle [open $reports/eco3_close.rpt a]
puts $handle "routed nets [dict size $ecos] ($eco_shapes shapes), freed [dict size $free], held $held, held within 0.1 um of a routed wire [llength $close]: [join $close {, }]"
close $handle
puts "close check: [llength $close] held nets within 0.1 um of a routed wire: [join $close {, }]"
if {[llength $close]} {
  set handle [open $out_dir/spare_route_free.txt a]
  puts $handle [join $close \n]
  close $handle
  close [open $out_dir/spare_route_close w]
}
