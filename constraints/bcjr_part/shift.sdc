# bcjr_part shift mode

# clk
# In shift the partition clock is its group's 200 MHz shift clock.
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 100 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# test controls
# The tester holds test_mode and scan_en high while the chains shift.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The scan ports see the tester's 2 ns and up to 500 ps of buffers across the
# top. The other ports keep their functional budgets.
set input_budget 355
set output_budget 285
set scan_budget 2500
source [file join [file dirname [info script]] common.sdc]
