# ECO 1 routing: detailed route of the changed nets on their global routes

source [file dirname [info script]]/../scripts/session.tcl

read_db $out_dir/5_1_patch.odb
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# changed nets and their cells
set block [ord::get_db_block]
set open_nets {}
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  lappend open_nets [$net getName]
  dict set touched [$net getName] 1
  foreach iterm [$net getITerms] {
    dict set touched [[$iterm getInst] getName] 1
  }
}
puts "eco1 route: [llength $open_nets] nets to route"

# detailed route
# The router reads the released wiring with spacing violations of its own:
# 276 on M1 and M2 in its first pass over the unchanged release 1.0
# database, between clock nets with the non-default rule and the rails,
# where sign-off's routing and DRC checks passed. From its fourth pass on it
# reroutes the nets at those markers, 150 of them on release 1.0, most of
# them clock nets. So it stops after three passes, in which it leaves routed
# nets alone. A marker that is left on the ECO's nets and cells shows a
# routed net in the way, and that net loses its wires for another round.
proc router_markers {report} {
  global touched
  set own {}
  set others 0
  if {[file exists $report]} {
    set handle [open $report]
    set text [read $handle]
    close $handle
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
  }
  return [list $own $others]
}

set drc_report $reports/eco1_route_drc.rpt
set released {}
for {set round 1} {1} {incr round} {
  # The router adds its markers to those of an earlier round in the database.
  set category [$block findMarkerCategory DRC]
  if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
  }
  file delete $drc_report
  detailed_route -output_drc $drc_report -droute_end_iter 2 -verbose 1
  lassign [router_markers $drc_report] own others
  puts "eco1 route: round $round leaves [llength $own] markers on the ECO's nets and cells, $others elsewhere"
  if {![llength $own] || $round == 3} break
  set more 0
  foreach marker $own {
    foreach name [lindex $marker 1] {
      set net [$block findNet $name]
      if {$net eq "NULL" || [dict exists $touched $name] || [$net getSigType] in {POWER GROUND} || [$net getNonDefaultRule] ne "NULL"} continue
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      dict set touched $name 1
      lappend released $name
      incr more
    }
  }
  if {!$more} break
}
set antenna_count [check_antennas -report_file $reports/eco1_route_antennas.rpt]
if {$antenna_count} {
  error "$antenna_count nets break antenna rules, see $reports/eco1_route_antennas.rpt"
}

# reports
set handle [open $reports/eco1_route.rpt w]
puts $handle "nets routed [expr {[llength $open_nets] + [llength $released]}]"
puts $handle "other nets in the way, routed again: [llength $released]"
foreach name $released {
  puts $handle "  $name"
}
puts $handle "router rounds $round"
puts $handle "router markers on the ECO's nets and cells [llength $own]"
foreach marker $own {
  puts $handle "  [join $marker {, }]"
}
puts $handle "router markers on wiring that the ECO left alone $others"
close $handle
puts [exec cat $reports/eco1_route.rpt]
if {[llength $own]} {
  error "the router left [llength $own] violations on the ECO's nets and cells, see $drc_report"
}
if {![design_is_routed]} {
  error "the design has unrouted nets"
}

write_db $out_dir/5_eco.odb
