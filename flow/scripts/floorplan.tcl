# Floorplan stage: netlist, scan flops, floorplan, macros, taps, pins, power grid

source [file dirname [info script]]/session.tcl

foreach file [lef_files $vt_list $macros] {
  read_lef $file
}
read_liberty_views SS
read_verilog $out_dir/1_synth.v
link_design $design

read_constraints $::env(SDC)
check_constraints $reports/floorplan_check_setup.rpt

# scan flops
# Each DFFHQN becomes the SDFH of the same drive. SE goes to the scan_en
# net and SI to a tie-low net until the chains are stitched.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_tie [odb::dbNet_create $block scan_tie_lo]
set tie_cell [odb::dbInst_create $block [$db findMaster [cell_name TIELOx1 $first_vt]] scan_tie]
[$tie_cell findITerm L] connect $scan_tie

set scan_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> drive vt]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} [concat $nets [list SE $scan_enable SI $scan_tie]] {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  incr scan_count
}

set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  if {[string match SDFH* [$master getName]] || [string match ICG* [$master getName]]} continue
  if {[$inst getName] ni $non_scan_flops} {
    lappend plain_flops "[$inst getName] [$master getName]"
  }
}
set handle [open $reports/scan.rpt w]
puts $handle "scan flops substituted: $scan_count"
puts $handle "flops without a scan twin: [llength $plain_flops]"
puts $handle [join $plain_flops \n]
close $handle
if {[llength $plain_flops]} {
  error "[llength $plain_flops] flops have no scan twin, see $reports/scan.rpt"
}

# floorplan and macros
source $::env(LEVEL_DIR)/floorplan.tcl
check_macros $reports/floorplan_macros.rpt

# taps
tapcell \
  -distance $tap_distance \
  -tapcell_master [cell_name TAPCELL $first_vt] \
  -endcap_master [cell_name TAPCELL $first_vt] \
  -halo_width_x $macro_halo_x \
  -halo_width_y $macro_halo_y \
  -row_min_width $min_row_width

# pins
source $::env(LEVEL_DIR)/pins.tcl

# power grid
source $::env(LEVEL_DIR)/pdn.tcl
global_connect
check_supplies $reports/floorplan_supplies.rpt

# report
report_floorplan $reports/floorplan.rpt
write_db $out_dir/2_floorplan.odb
