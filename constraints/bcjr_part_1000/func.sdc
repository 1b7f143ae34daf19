# bcjr_part func constraints, 1,000 MHz grade: the released partition's, with
# the core clock at 1.000 ns (siena-bcjr specification, section 1,000 MHz grade)
set core_period 1000
source [file join [file dirname [info script]] .. bcjr_part func.sdc]
