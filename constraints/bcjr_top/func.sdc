# bcjr_top functional mode

set sdc_dir [file dirname [info script]]

# test controls
# test_mode and scan_en are low in operation, so every clock root mux passes
# clk_core or clk_fabric and the shift clocks stop there.
set_case_analysis 0 [get_ports test_mode]
# scan_en low also holds the shift clock counter clear.
set_case_analysis 0 [get_ports scan_en]

# OpenSTA's clock network search, which check_setup uses, does not stop at
# a constant mux select, so the shift clock input of every root mux is cut
# here as well.
set_disable_timing -from B1 -to Y [get_cells u_clock_mux_*.u_mux]

source [file join $sdc_dir common.sdc]
source [file join $sdc_dir functional_ports.sdc]
