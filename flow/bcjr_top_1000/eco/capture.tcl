# bcjr_top ECO hook capture, 1,000 MHz grade: the released top's
source flow/bcjr_top/eco/capture.tcl
