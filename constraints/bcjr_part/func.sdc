# bcjr_part functional mode

# The core clock's period in ps; a speed grade sets its own before it
# sources this file.
if {![info exists core_period]} {
  set core_period 1111
}

# clk
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# test controls
# The top holds test_mode and scan_en low in functional operation, so scan
# muxes, clock gate overrides and SRAM enable blocking are not timed.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

set input_budget 355
set output_budget 285
set scan_budget 355
source [file join [file dirname [info script]] common.sdc]
