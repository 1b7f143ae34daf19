# Final stage: database, DEF, netlist, GDS, extracted parasitics and timing

source [file dirname [info script]]/session.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/image.tcl

# A level with an ECO stage names its result.
set routed 5_route
if {[info exists ::env(FINAL_INPUT)]} {
  set routed $::env(FINAL_INPUT)
}
read_db $out_dir/$routed.odb

# unique names
# Yosys stops on a netlist where a net has the name of a cell, as the
# ECO's clock branch buffers and their nets had in run top-route-03, so
# such a net is renamed.
set block [ord::get_db_block]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    puts "final: net $name renamed ${name}_net, a cell has its name"
  }
}
set corners {SS FF}
read_corner_views $corners
set ::clock_tree_built 1
read_constraints $::env(SDC)

# checks
check_placement -verbose
global_connect
check_supplies $reports/final_supplies.rpt
if {![design_is_routed]} {
  error "the design has unrouted nets"
}

# database, DEF and netlist
# They are written ahead of extraction, which drops the router's patches.
write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_verilog $out_dir/6_final.v

# GDS
# KLayout streams the DEF with the platform's layer map and merges the
# cells' GDS. The register file macros have no GDS and stay empty cells.
# The technology file names its LEFs relative to the DEF's folder, so it
# is written next to the DEF.
set technology $out_dir/6_final.lyt
set lefs [lef_files $vt_list $macros]
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/KLayout/asap7.lyt \
  --output $technology \
  --lef-files {*}$lefs \
  --reference-dir $out_dir
set cell_gds {}
foreach vt $vt_list {
  lappend cell_gds {*}[glob $platform_dir/gds/asap7sc7p5t_28_[vt_tag $vt]_*.gds]
}
foreach file [block_views .gds] {
  lappend cell_gds $file
}
set ::env(GDS_ALLOW_EMPTY) {fakeregfile.*}
exec klayout -zz \
  -rd design_name=$design \
  -rd in_def=$out_dir/6_final.def \
  -rd in_files=[join $cell_gds] \
  -rd seal_file= \
  -rd out_file=$out_dir/6_final.gds \
  -rd tech_file=$technology \
  -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >& $out_dir/logs/6_final_gds.log
set handle [open $out_dir/logs/6_final_gds.log]
set stream_log [read $handle]
close $handle
if {[regexp -line {^\[ERROR\].*$} $stream_log line]} {
  error "GDS stream: $line"
}

# parasitics
# The kit has one extraction rule set, which serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $out_dir/6_final.spef
}

# reports
set timing_report $reports/final_timing.rpt
file delete $timing_report
report_corner_timing $timing_report "extracted" $corners
set clock_report $reports/final_clock.rpt
file delete $clock_report
report_clock_tree $clock_report $corners
# Hold buffers over their share are judged at sign-off by the layout
# check, so the stage goes on to its reports and picture.
if {[catch {report_hold_buffers $reports/final_hold_buffers.rpt 0.08} message]} {
  puts "hold buffers: $message"
}
report_floorplan $reports/final_floorplan.rpt
report_design_area
report_cell_usage -file $reports/final_cells.rpt
report_paths $reports/final_paths.rpt 20
report_cells $reports/final_summary.rpt
report_checks -path_delay max -scenes SS -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/final_setup_paths.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/final_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt

# picture
write_layout_image $out_dir/6_final.def $reports/final.png $lefs
