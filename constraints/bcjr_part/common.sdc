# bcjr_part constraints shared by every mode, sourced after the clock and case analysis

# clock tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The register file macros have a typical view only, so they get 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile*]

# port environment
# Timing views are written with ideal port drivers, because write_timing_model
# would otherwise add the clock port's driver to every arc.
if {!([info exists ::timing_view] && $::timing_view)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# port budgets
# Every port is registered on both sides. A top register's clock-to-output at
# SS is about 95 ps, and 265 um of wire in four BUFx4 segments adds about
# 65 ps a segment, so an input arrives 355 ps after the mean clock edge. An
# output sees the same wire and the top register's 25 ps setup, 285 ps.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set data_inputs {}
set scan_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[string match scan_in* [get_name $port]]} {
    lappend scan_inputs $port
  } else {
    lappend data_inputs $port
  }
}
set data_outputs {}
set scan_outputs {}
foreach port [all_outputs] {
  if {[string match scan_out* [get_name $port]]} {
    lappend scan_outputs $port
  } else {
    lappend data_outputs $port
  }
}

set_input_delay {*}$outside -min 0 $data_inputs
set_input_delay {*}$outside -max $input_budget $data_inputs
set_output_delay {*}$outside -min 0 $data_outputs
set_output_delay {*}$outside -max $output_budget $data_outputs

set_input_delay {*}$outside -min 0 $scan_inputs
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_output_delay {*}$outside -min 0 $scan_outputs
set_output_delay {*}$outside -max $scan_budget $scan_outputs
