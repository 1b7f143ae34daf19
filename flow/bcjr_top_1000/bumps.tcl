# bcjr_top bumps, 1,000 MHz grade: the released top's
source flow/bcjr_top/bumps.tcl
