# Routing of the nets without wires (a spare stage's tie nets, an ECO's rewired nets) with every other net held

source [file dirname [info script]]/../scripts/session.tcl

read_db $out_dir/5_1_patch.odb
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file delete $out_dir/spare_route_again

set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  lappend nets [$net getName]
}
set handle [open $out_dir/spare_route_nets.txt w]
puts $handle [join $nets \n]
close $handle
set touched {}
foreach name $nets {
  dict set touched $name 1
  foreach iterm [[$block findNet $name] getITerms] {
    dict set touched [[$iterm getInst] getName] 1
  }
}
puts "spare route: [llength $nets] nets to route"

# held wiring
# On a routed partition the detailed router reroutes nets far from any
# change, where it reads markers of its own in the released wiring, and it
# stopped with DRT-1231 (a pin without an access point) on four such nets
# in four rounds (run spare-route-01). So every other net is held out of
# the router: it is made a special net for the session, its wire is
# detached, and its shapes near the nets to route become special wires of
# it, which the router keeps clear of and never reroutes. Its cell pins are
# disconnected for the session. Obstructions in
# their place were not enough: the router put tie nets across held wires
# at the spares' pins without a marker, and sign-off found the shorts.
# Afterwards every held net gets its own wire back unchanged.
#
# Only the held shapes near the nets to route are drawn: those in a 10 um
# bin that the box of a routed net's pins, grown by 5 um, reaches. The
# router stays near its global routes, which lie in those boxes, and fewer
# shapes keep its memory and passes small.
set bin [expr {10 * $dbu}]
set reach [expr {5 * $dbu}]
set bins {}
foreach name $nets {
  set box {}
  foreach iterm [[$block findNet $name] getITerms] {
    set inst_box [[$iterm getInst] getBBox]
    set x [$inst_box xMin]
    set y [$inst_box yMin]
    if {![llength $box]} {
      set box [list $x $y $x $y]
    }
    lassign $box x0 y0 x1 y1
    set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
  }
  lassign $box x0 y0 x1 y1
  for {set bx [expr {($x0 - $reach) / $bin}]} {$bx <= ($x1 + $reach) / $bin} {incr bx} {
    for {set by [expr {($y0 - $reach) / $bin}]} {$by <= ($y1 + $reach) / $bin} {incr by} {
      dict set bins $bx,$by 1
    }
  }
}

proc near_routes {box} {
  global bins bin
  lassign $box - x0 y0 x1 y1
  for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
      if {[dict exists $bins $bx,$by]} {
        return 1
      }
    }
  }
  return 0
}

proc via_boxes {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  set box [$via getBBox]
  set x [expr {[$shape xMin] - [$box xMin]}]
  set y [expr {[$shape yMin] - [$box yMin]}]
  set boxes {}
  foreach via_box [$via getBoxes] {
    lappend boxes [list [$via_box getTechLayer] [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
      [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
  }
  return $boxes
}

# A net that an earlier round found in the way of a tie net stays with the
# router, which may move it.
set free_list $out_dir/spare_route_free.txt
set free {}
if {[file exists $free_list]} {
  set handle [open $free_list]
  set free [split [string trim [read $handle]] \n]
  close $handle
}

set held {}
set owners {}
set boxes_made 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [dict exists $touched [$net getName]]} continue
  if {[$net getName] in $free} continue
  set wire [$net getWire]
  set pieces {}
  if {$wire ne "NULL"} {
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
          lappend pieces [list via $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] [via_boxes $shape]]
        } else {
          set box [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          lappend pieces [list wire {*}$box [list $box]]
        }
      }
    }
    $wire detach
  }
  # The cell pins leave the net for the session too, since the router
  # crashed writing access points for the pins of special nets. A port
  # stays, since the router needs every port's net, and a dont_touch net
  # (the top's clock nets) is cleared for the session.
  if {[llength [$net getBTerms]] > 1} {
    error "spare route: [$net getName] joins two ports"
  }
  set touch [$net isDoNotTouch]
  $net setDoNotTouch 0
  set iterms [$net getITerms]
  foreach iterm $iterms {
    $iterm disconnect
  }
  $net setSpecial
  $net clearGuides
  set swire NULL
  foreach piece $pieces {
    set near 0
    foreach box [lindex $piece end] {
      if {[near_routes $box]} {
        set near 1
      }
    }
    if {!$near} continue
    if {$swire eq "NULL"} {
      set swire [odb::dbSWire_create $net ROUTED]
    }
    if {[lindex $piece 0] eq "via"} {
      odb::dbSBox_create $swire {*}[lrange $piece 1 3] NONE
    } else {
      odb::dbSBox_create $swire {*}[lrange $piece 1 5] NONE
    }
    incr boxes_made
    foreach box [lindex $piece end] {
      lappend owners [list [[lindex $box 0] getName] {*}[lrange $box 1 end] [$net getName]]
    }
  }
  lappend held [list $net $wire $swire $iterms $touch]
}
puts "spare route: [llength $held] nets held, $boxes_made special shapes, [llength $free] nets in the way left to the router"

# detailed route
# The router works on the tie nets alone. A marker that it leaves after 12
# passes against a held wire names a net in the way for the next round.
set category [$block findMarkerCategory DRC]
if {$category ne "NULL"} {
  odb::dbMarkerCategory_destroy $category
}
set drc_report $reports/spare_route_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -droute_end_iter 12 -verbose 1

# held wiring back
foreach item $held {
  lassign $item net wire swire iterms touch
  if {$swire ne "NULL"} {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  foreach iterm $iterms {
    $iterm connect $net
  }
  $net setDoNotTouch $touch
  if {$wire ne "NULL"} {
    if {[$net getWire] ne "NULL"} {
      error "spare route: the router wired the held net [$net getName]"
    }
    $wire attach $net
  }
}

# markers on the tie nets and spare cells
set own 0
set others 0
set text {}
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set text [read $handle]
  close $handle
}
set in_the_way {}
foreach {- rule sources layer_box} [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = ([^\n]*)} $text] {
  set mine 0
  foreach source $sources {
    regsub {^(net|inst|iterm|bterm):} $source {} name
    regsub {/[^/]*$} $name {} owner
    if {[dict exists $touched $name] || [dict exists $touched $owner]} {
      set mine 1
    }
  }
  if {$mine} {
    incr own
    regexp {\(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $layer_box -> mx0 my0 mx1 my1 marker_layer
    foreach coordinate {mx0 my0 mx1 my1} {
      set $coordinate [expr {round([set $coordinate] * $dbu)}]
    }
    foreach owner $owners {
      lassign $owner layer x0 y0 x1 y1 name
      if {$layer eq $marker_layer && $x1 >= $mx0 - 50 && $x0 <= $mx1 + 50 && $y1 >= $my0 - 50 && $y0 <= $my1 + 50 && $name ni $in_the_way} {
        lappend in_the_way $name
      }
    }
  } else {
    incr others
  }
}
# Held wires close to the new wires
# The router does not hold every rule against special wires: sign-off found
# a corner spacing of 0.1 um between a tie net and a held wire that the
# router had passed (run spare-top-01). So when the first round leaves no
# marker, a held net with a shape within 0.1 um of a new wire on the same
# layer is left to the router in a second round, where it is an ordinary
# net.
set close_nets {}
if {!$own && ![llength $free]} {
  set gap [expr {round(0.1 * $dbu)}]
  set close_bin [expr {round(2 * $dbu)}]
  set new_boxes {}
  foreach name $nets {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} continue
    set shapes [odb::dbWirePathItr]
    $shapes begin $wire
    while {[$shapes getNextPath $path]} {
      while {[$shapes getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set boxes [via_boxes $shape]
        } else {
          set boxes [list [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
        }
        foreach box $boxes {
          lassign $box layer nx0 ny0 nx1 ny1
          set layer [$layer getName]
          for {set bx [expr {$nx0 / $close_bin}]} {$bx <= $nx1 / $close_bin} {incr bx} {
            for {set by [expr {$ny0 / $close_bin}]} {$by <= $ny1 / $close_bin} {incr by} {
              dict lappend new_boxes $layer,$bx,$by [list $nx0 $ny0 $nx1 $ny1]
            }
          }
        }
      }
    }
  }

  # New wires are kept in 2 um bins per layer, and a held shape is compared
  # only with those in the bins it reaches. Comparing every pair kept one
  # core busy for most of the first round on a top (run eco3-01).
  set close_found {}
  foreach owner $owners {
    lassign $owner layer x0 y0 x1 y1 name
    if {[dict exists $close_found $name]} continue
    set close 0
    for {set bx [expr {($x0 - $gap) / $close_bin}]} {!$close && $bx <= ($x1 + $gap) / $close_bin} {incr bx} {
      for {set by [expr {($y0 - $gap) / $close_bin}]} {!$close && $by <= ($y1 + $gap) / $close_bin} {incr by} {
        if {![dict exists $new_boxes $layer,$bx,$by]} continue
        foreach box [dict get $new_boxes $layer,$bx,$by] {
          lassign $box nx0 ny0 nx1 ny1
          if {$x1 + $gap > $nx0 && $x0 - $gap < $nx1 && $y1 + $gap > $ny0 && $y0 - $gap < $ny1} {
            set close 1
            break
          }
        }
      }
    }
    if {$close} {
      lappend close_nets $name
      dict set close_found $name 1
    }
  }
}
set in_the_way [concat $in_the_way $close_nets]

set handle [open $reports/spare_route.rpt w]
puts $handle "nets to route [llength $nets]"
puts $handle "nets held out of the router [llength $held]"
puts $handle "nets in the way left to the router [llength $free]"
puts $handle "router markers on the routed nets and their cells $own"
puts $handle "router markers elsewhere $others"
close $handle
puts [exec cat $reports/spare_route.rpt]
if {[llength $in_the_way] && ($own || [llength $close_nets])} {
  set handle [open $free_list a]
  puts $handle [join $in_the_way \n]
  close $handle
  close [open $out_dir/spare_route_again w]
  puts "spare route: $own markers, [llength $in_the_way] nets in the way or close for another round: [join $in_the_way {, }]"
} else {
  if {$own} {
    error "the router left $own violations on the routed nets and their cells, see $drc_report"
  }
  set antenna_count [check_antennas -report_file $reports/spare_route_antennas.rpt]
  if {$antenna_count} {
    error "$antenna_count nets break antenna rules, see $reports/spare_route_antennas.rpt"
  }
  if {![design_is_routed]} {
    error "the design has unrouted nets"
  }
  write_db $out_dir/5_eco.odb
}
