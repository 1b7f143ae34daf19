# bcjr_part capture mode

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
# In capture the tester holds test_mode high and scan_en low, so the flops
# take their functional inputs on the core clock.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

set input_budget 355
set output_budget 285
set scan_budget 355
source [file join [file dirname [info script]] common.sdc]
