# bcjr_top clocks, environment and crossings, sourced by every mode after its case analysis

# The core clock's period in ps; a speed grade sets its own before it
# sources this file.
if {![info exists core_period]} {
  set core_period 1111
}

# clk_core
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_fabric
create_clock -name clk_fabric -period 2000 [get_ports clk_fabric]
set_clock_uncertainty -setup 60 [get_clocks clk_fabric]
set_clock_uncertainty -hold 8 [get_clocks clk_fabric]

# scan_clk
create_clock -name scan_clk -period 2500 [get_ports scan_clk]
set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# shift clocks
# The Johnson counter's decodes are 1250 ps pulses every 5000 ps, defined on
# the decode gates because a generated clock on a counter flop stops the tree
# builder. Group A rises with the first rising edge of scan_clk.
create_generated_clock -name shift_clk_a -source [get_ports scan_clk] -edges {1 2 5} \
  [get_pins u_test_clock.u_decode_a.u_and/Y]
# Group B rises with the falling edge that follows.
create_generated_clock -name shift_clk_b -source [get_ports scan_clk] -edges {2 3 6} \
  [get_pins u_test_clock.u_decode_b.u_and/Y]
# Group C rises with the next rising edge.
create_generated_clock -name shift_clk_c -source [get_ports scan_clk] -edges {3 4 7} \
  [get_pins u_test_clock.u_decode_c.u_and/Y]

# Group A's clock leaves on scan_phase so that the tester sees the phase.
create_generated_clock -name shift_clk_phase -source [get_pins u_test_clock.u_decode_a.u_and/Y] \
  -master_clock shift_clk_a -divide_by 1 [get_ports scan_phase]

set shift_clocks [get_clocks {shift_clk_a shift_clk_b shift_clk_c shift_clk_phase}]
set_clock_uncertainty -setup 100 $shift_clocks
set_clock_uncertainty -hold 8 $shift_clocks

# clock tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# derates
# The partition's views are timing-only and take the same 5% as kit cells.
# Its SRAMs are inside it, so no instance here has a typical-only view.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 5 [get_ports {smp_ready llr_valid llr_data*}]

# transition limit
# The partitions' timing views give their pins no transition limit, and
# long top routes reached them at up to 1.27 ns unbuffered. The library's
# 320 ps applies to every pin of the top.
set_max_transition 320 [current_design]

# resets
set reset_pins [get_ports {rst_core_n rst_fabric_n}]
# Both reset pins assert asynchronously. In func they reach only their
# synchronizers' clear pins, and in shift and capture the logic through the
# test mode bypass. A bound stands in for recovery against either clock.
set_max_delay 1000 -ignore_clock_latency -from $reset_pins
# No removal or hold check on the asynchronous reset pins.
set_false_path -hold -from $reset_pins

# core to fabric crossings
set fabric_sync_inputs [get_pins u_regfile.*u_sync*.meta*/D]
# clk_core and clk_fabric are asynchronous. Every synchronizer in the
# register file takes a core signal (acknowledge, need, core reset, idle,
# overflow, format error toggle, pass and frame count), and its first stage
# gets a bounded path.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to $fabric_sync_inputs
# No hold check into the fabric synchronizers.
set_false_path -hold -from [get_clocks clk_core] -to $fabric_sync_inputs

# fabric to core crossings
set core_sync_inputs [get_pins u_config.u_sync_request.meta*/D]
# The commit request enters a two-flop synchronizer on clk_core.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_fabric] -to $core_sync_inputs
# No hold check into the core synchronizer.
set_false_path -hold -from [get_clocks clk_fabric] -to $core_sync_inputs

set held_configuration [get_pins {cfg_scale*/D cfg_taps*/D}]
# The held configuration does not change while the synchronized request is
# high, and the core samples it only then. Its bound keeps the data ahead of
# the request, which takes two core cycles to pass its synchronizer.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_fabric] -to $held_configuration
# No hold check on the held configuration, which is stable while sampled.
set_false_path -hold -from [get_clocks clk_fabric] -to $held_configuration
