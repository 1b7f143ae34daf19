# bcjr_part constraints of the flow's placement, tree and routing stages
#
# The functional mode with scan_en and test_mode left free, so that the
# scan paths from each flop's output to the next flop's scan input are
# timed on clk and get hold repair; sign-off's shift mode times the same
# paths on the shift clock. The interface (section Top-level ports) gives
# both controls as static in each mode, so they get setup checks from the
# clock edge, which bound their buffer trees without binding them, and no
# hold checks.

# The core clock's period in ps; a speed grade sets its own before it
# sources this file.
if {![info exists core_period]} {
  set core_period 1111
}

# clk
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

set input_budget 355
set output_budget 285
set scan_budget 355
source [file join [file dirname [info script]] common.sdc]

# test controls
set_input_delay {*}$outside -max 0 [get_ports {test_mode scan_en}]
set_false_path -hold -from [get_ports {test_mode scan_en}]
