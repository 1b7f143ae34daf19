# bcjr_part floorplan and scan targets, 1,000 MHz grade

source [file join [file dirname [info script]] bcjr_part.tcl]

# The grade keeps the released rectangle, which holds 52% placed within half
# a point only while the cells do not grow.
set utilization_range {51.5 52.5}
set flow_settings flow/bcjr_part_1000/settings.tcl
