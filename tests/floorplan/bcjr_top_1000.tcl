# bcjr_top floorplan and scan targets, 1,000 MHz grade

source [file join [file dirname [info script]] bcjr_top.tcl]

set flow_settings flow/bcjr_top_1000/settings.tcl
