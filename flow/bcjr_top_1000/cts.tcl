# bcjr_top cts, 1,000 MHz grade: the released top's
source flow/bcjr_top/cts.tcl
