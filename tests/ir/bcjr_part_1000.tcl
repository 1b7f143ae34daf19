# bcjr_part drop run settings, 1,000 MHz grade

source [file join [file dirname [info script]] bcjr_part.tcl]

# SRAM access power at 1.000 ns
set limits_file signoff/bcjr_part_1000.limits.toml
