# bcjr_top pdn, 1,000 MHz grade: the released top's
source flow/bcjr_top/pdn.tcl
