# bcjr_top pins, 1,000 MHz grade: the released top's
source flow/bcjr_top/pins.tcl
