# bcjr_part flow settings

# design
set design bcjr_part
set clock_period 1111
set macros {fakeregfile_64x64 fakeregfile_128x64}
set parameters {}

# Vt
# LVT comes first, so flops, ties, taps and clock buffers are LVT. ABC maps to
# LVT alone, because given RVT as well it took RVT for most cells and the
# netlist lost 210 ps. Placement repair may swap critical cells to SLVT, and
# RVT is left for leakage recovery.
set vt_list {LVT RVT SLVT}
set synth_vts {LVT}
set slvt_max_share 0.28

# cells
# DFFHQx4 and the asynchronous, negative-edge and latch cells have no scan twin.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASRHQN* DFFL* DHL* DLL*}
set non_scan_flops {}

# synthesis
set abc_driver BUFx2
set abc_load 3.9

# floorplan
set utilization 0.52
set aspect_ratio 0.5
set core_margin 2.16
# Only the pin edges of the macro pairs face the side halo, which is the
# channel for the pins' escape routes.
set macro_halo_x 4.0
set macro_halo_y 2.0
set min_row_width 14.0
set tap_distance 25

# routing
set signal_layers {M2 M6}
set clock_layers {M2 M6}
set pin_layer M5

# placement
# Every port gets a buffer, and scan_en, which drives every scan enable, is
# repaired with its case analysis lifted.
set place_density 0.62
set tie_bin 8.0
set port_buffers 1
set repair_held_ports {scan_en}
