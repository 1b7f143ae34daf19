# bcjr_part pins, 1,000 MHz grade: the released partition's
source flow/bcjr_part/pins.tcl
