# bcjr_top capture constraints, 1,000 MHz grade: the released top's, with
# clk_core at 1.000 ns (siena-bcjr specification, section 1,000 MHz grade)
set core_period 1000
source [file join [file dirname [info script]] .. bcjr_top capture.sdc]
