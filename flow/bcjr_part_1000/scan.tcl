# bcjr_part scan, 1,000 MHz grade: the released partition's
source flow/bcjr_part/scan.tcl
