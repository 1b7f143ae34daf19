# bcjr_top ECO hook func, 1,000 MHz grade: the released top's, and
# llr_ready's wide enable nets split by location
source flow/bcjr_top/eco/func.tcl
source [file join [file dirname [info script]] llr_ready_split.tcl]
