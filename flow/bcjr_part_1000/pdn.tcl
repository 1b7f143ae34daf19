# bcjr_part pdn, 1,000 MHz grade: the released partition's
source flow/bcjr_part/pdn.tcl
