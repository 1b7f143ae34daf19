# bcjr_part floorplan, 1,000 MHz grade: the released partition's
source flow/bcjr_part/floorplan.tcl
