# bcjr_top floorplan and scan targets

set aspect_range {2.0 3.0}
set utilization_range {0.0 100.0}
set macro_count 6
set macro_orientations ""
set row_orientations {south R0 north MX}
set row_length 3
set max_channel 12.0
set macro_edge none
set macro_keepout 0
set supply_pin_layer M9
set pin_layers {M4 M5 M6}
set pin_sides {smp_* south llr_* south * west}
set centred_pins {}
set flow_settings flow/bcjr_top/settings.tcl
set routing_top_layer M7
# not scan: the shift clock counter, and the reset synchronizers that test mode bypasses
set non_scan {u_test_clock.qr* u_test_clock.qf* u_reset_sync_core.meta* u_reset_sync_core.stable* u_reset_sync_fabric.meta* u_reset_sync_fabric.stable*}
set fault_pin clk_core
