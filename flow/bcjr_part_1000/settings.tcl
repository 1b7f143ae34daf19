# bcjr_part flow settings, 1,000 MHz grade: the released partition's, with
# the core clock at 1.000 ns on the released rectangle (siena-bcjr
# specification, section 1,000 MHz grade)

source flow/bcjr_part/settings.tcl

set clock_period 1000

# floorplan
# The grade keeps the released core of 161.136 x 80.460 um (die 165.456 x
# 84.780 um), so the core is given rather than sized from the netlist.
set core_size {161.136 80.460}
