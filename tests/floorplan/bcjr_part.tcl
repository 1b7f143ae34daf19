# bcjr_part floorplan and scan targets

set aspect_range {1.8 2.2}
# 52% at the floorplan; placement buffering may add a few points
set utilization_range {51.0 56.0}
set macro_count 4
set macro_orientations {R0 MY}
set macro_edge south
set macro_keepout 1.0
set supply_pin_layer M6
set pin_layers {M3 M5}
set pin_sides {* north}
set centred_pins {clk 0.05}
set flow_settings flow/bcjr_part/settings.tcl
set routing_top_layer M6
set non_scan {}
set fault_pin clk
