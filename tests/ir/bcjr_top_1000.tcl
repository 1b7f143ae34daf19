# bcjr_top drop run settings, 1,000 MHz grade, on the released bumps

source [file join [file dirname [info script]] bcjr_top.tcl]

set limits_file signoff/bcjr_top_1000.limits.toml
