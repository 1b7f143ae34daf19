# bcjr_top ECO hook capture, 1,000 MHz grade: the released top's, and hold
# on llr_ready repaired at its loads
source flow/bcjr_top/eco/capture.tcl
source [file join [file dirname [info script]] llr_ready_hold.tcl]
