# ECO routing: fill, then global and detailed route of the database that
# the ECO's sessions changed

source [file dirname [info script]]/session.tcl

read_db $out_dir/$::env(ECO_INPUT).odb
read_liberty_views SS
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
# The global router takes its clock nets from the timer, so the
# constraints come first. Without them (top-route-05) it found no clock
# net and routed the clock tree on the signal layers, the port strip's
# branch partly on M2 and M3.
set ::clock_tree_built 1
read_constraints [file join [file dirname $::env(SDC)] func.sdc]
apply_dont_use

# global route
# Every signal net is routed again. On this database the detailed router
# does not take the kept wires of the other nets as they are: with only
# the changed nets rerouted it read 265,000 violations at 40% of its first
# pass, against 7,850 at the end of the partition's whole first pass.
set block [ord::get_db_block]
set open_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr open_nets
}
puts "eco route: $open_nets nets to route"
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
global_route \
  -congestion_report_file $reports/eco_route_congestion.rpt \
  -verbose

# slew repair on the global routes
# The ECO's sessions buffer the nets that they change on estimated wires,
# and the new route takes long nets round the partitions: the global
# router leaves the M7 over a partition unused, so a net from the port
# strip to the spine runs along the strip, through a channel or the
# partition's edge, and back, up to 2.3 times its straight length and
# mostly on M2 and M3. In top-route-05 26 pins of such nets came out at up
# to 447 ps of slew at SS against 320. So the resizer repairs slew and
# capacitance on the global routes' parasitics at SS, and only the nets
# that it changed are routed again, for up to three rounds. The detailed
# route puts some long spine nets on M2 where the global route had M4: in
# top-route-06 six pins still came out at up to 384 ps after a repair with
# 15% of margin, each on a net of 170 to 195 um from a BUFx2 or BUFx3. So
# the margin is 25%, and no net is left longer than 150 um unbuffered.
set slew_report $reports/eco_route_slew.rpt
set handle [open $slew_report w]
estimate_parasitics -global_routing
for {set round 1} {1} {incr round} {
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  puts $handle "round $round: $slews slew and $caps capacitance violations on the global routes"
  if {$round > 3 || ($round > 1 && $slews == 0 && $caps == 0)} break
  global_route -start_incremental
  repair_design -slew_margin 25 -cap_margin 25 -max_wire_length 150
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/eco_route_congestion_$round.rpt
  estimate_parasitics -global_routing
}
close $handle
puts [exec cat $slew_report]

# fill
# Each Vt needs its own filler, since a gap takes the implant of its
# neighbours.
set fillers {}
foreach vt $vt_list {
  foreach base {FILLER FILLERxp5} {
    lappend fillers [cell_name $base $vt]
  }
}
filler_placement $fillers
check_placement -verbose
global_connect
check_supplies $reports/eco_route_supplies.rpt

# detailed route
set drc_report $reports/eco_route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set antenna_count [check_antennas -report_file $reports/eco_route_antennas.rpt]
if {$antenna_count} {
  error "$antenna_count nets break antenna rules, see $reports/eco_route_antennas.rpt"
}

# reports
set drc_count 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set drc_count [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
set handle [open $reports/eco_route_summary.rpt w]
puts $handle "nets routed $open_nets"
puts $handle "router violations $drc_count"
close $handle
puts "router violations $drc_count"
if {![design_is_routed]} {
  error "the design has unrouted nets"
}
report_design_area
report_floorplan $reports/eco_route_floorplan.rpt

write_db $out_dir/$::env(ECO_OUTPUT).odb
