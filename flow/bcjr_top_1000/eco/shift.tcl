# bcjr_top ECO hook shift, 1,000 MHz grade: the released top's
source flow/bcjr_top/eco/shift.tcl
