# bcjr_top ECO hook func, 1,000 MHz grade: the released top's
source flow/bcjr_top/eco/func.tcl
