# bcjr_part shift constraints, 1,000 MHz grade: the released partition's,
# which the grade leaves unchanged (siena-bcjr specification, section
# 1,000 MHz grade)
source [file join [file dirname [info script]] .. bcjr_part shift.sdc]
