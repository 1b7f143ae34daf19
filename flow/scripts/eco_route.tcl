# ECO routing: fill, then global and detailed route of the database that
# the ECO's sessions changed

source [file dirname [info script]]/session.tcl

read_db $out_dir/$::env(ECO_INPUT).odb
read_liberty_views SS
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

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
