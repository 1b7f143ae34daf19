# bcjr_top capture mode

set sdc_dir [file dirname [info script]]

# test controls
# In capture test_mode is high, so the reset synchronizers are bypassed from
# the pins, while the clock root muxes still pass clk_core and clk_fabric.
set_case_analysis 1 [get_ports test_mode]
# scan_en low selects the functional clocks and the flops' functional inputs.
set_case_analysis 0 [get_ports scan_en]

# OpenSTA's clock network search, which check_setup uses, does not stop at
# a constant mux select, so the shift clock input of every root mux is cut
# here as well.
set_disable_timing -from B1 -to Y [get_cells u_clock_mux_*.u_mux]

source [file join $sdc_dir common.sdc]
source [file join $sdc_dir functional_ports.sdc]
