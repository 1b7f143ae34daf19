# ECO 1 routing: one round of detailed route of the changed nets on their global routes

source [file dirname [info script]]/../scripts/session.tcl

# The router keeps the markers of an earlier round in its own memory, so
# each round is a session of its own. The first reads the patch, and the
# nets that it has to route are the ECO's. A later round reads the round
# before and the list of the ECO's nets that it left.
set round $::env(ROUTE_ROUND)
set net_list $out_dir/eco1_route_nets.txt
set again $out_dir/eco1_route_again
file delete $again
if {$round == 1} {
  read_db $out_dir/5_1_patch.odb
} else {
  read_db $out_dir/5_2_route.odb
}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]

if {$round == 1} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    lappend nets [$net getName]
  }
  set handle [open $net_list w]
  puts $handle [join $nets \n]
  close $handle
}
set handle [open $net_list]
set nets [split [string trim [read $handle]] \n]
close $handle
set touched {}
foreach name $nets {
  dict set touched $name 1
  foreach iterm [[$block findNet $name] getITerms] {
    dict set touched [[$iterm getInst] getName] 1
  }
}
puts "eco1 route: round $round, [llength $nets] nets of the ECO"

# detailed route
# The router reads the released wiring with spacing violations of its own:
# 276 on M1 and M2 in its first pass over the unchanged release 1.0
# database, between clock nets with the non-default rule and the rails,
# where sign-off's routing and DRC checks passed. From its fourth pass on it
# reroutes the nets at those markers, 150 of them on release 1.0, most of
# them clock nets. So it stops after three passes, in which it leaves routed
# nets alone. A marker that is left on the ECO's nets and cells shows a
# routed net in the way, which loses its wires for another round.
set category [$block findMarkerCategory DRC]
if {$category ne "NULL"} {
  odb::dbMarkerCategory_destroy $category
}
set drc_report $reports/eco1_route_drc_$round.rpt
detailed_route -output_drc $drc_report -droute_end_iter 2 -verbose 1

# markers
set own {}
set others 0
set text {}
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set text [read $handle]
  close $handle
}
foreach {- rule sources box} [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n[^b]*(bbox[^\n]*)} $text] {
  set names {}
  set mine 0
  foreach source $sources {
    regsub {^(net|inst|iterm|bterm):} $source {} name
    regsub {/[^/]*$} $name {} owner
    lappend names $name
    if {[dict exists $touched $name] || [dict exists $touched $owner]} {
      set mine 1
    }
  }
  if {$mine} {
    lappend own [list $rule $names $box]
  } else {
    incr others
  }
}

set in_the_way {}
foreach marker $own {
  foreach name [lindex $marker 1] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [dict exists $touched $name] || $name in $in_the_way} continue
    if {[$net getSigType] in {POWER GROUND} || [$net getNonDefaultRule] ne "NULL"} continue
    lappend in_the_way $name
  }
}

set handle [open $reports/eco1_route_$round.rpt w]
puts $handle "round $round"
puts $handle "nets of the ECO [llength $nets]"
puts $handle "router markers on the ECO's nets and cells [llength $own]"
foreach marker $own {
  puts $handle "  [join $marker {, }]"
}
puts $handle "router markers on wiring that the ECO left alone $others"
puts $handle "nets in the way, for another round: [llength $in_the_way]"
foreach name $in_the_way {
  puts $handle "  $name"
}
close $handle
puts [exec cat $reports/eco1_route_$round.rpt]

if {[llength $own] && (![llength $in_the_way] || $round == 3)} {
  error "the router left [llength $own] violations on the ECO's nets and cells, see $drc_report"
}

if {[llength $own]} {
  foreach name $in_the_way {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set handle [open $net_list a]
  puts $handle [join $in_the_way \n]
  close $handle
  write_db $out_dir/5_2_route.odb
  close [open $again w]
} else {
  set antenna_count [check_antennas -report_file $reports/eco1_route_antennas.rpt]
  if {$antenna_count} {
    error "$antenna_count nets break antenna rules, see $reports/eco1_route_antennas.rpt"
  }
  if {![design_is_routed]} {
    error "the design has unrouted nets"
  }
  file copy -force $reports/eco1_route_$round.rpt $reports/eco1_route.rpt
  write_db $out_dir/5_eco.odb
}
