# bcjr_top flow settings

# design
set design bcjr_top
set clock_port clk_core
set clock_period 1111
set macros {}
set parameters {}

# hardened blocks
# The partition is read as a black box from its RTL ports in synthesis and
# as its own abstract and timing views from placement of the partition on.
set blocks {bcjr_part}
set block_rtl {rtl/part/bcjr_part.v}
set block_views build/bcjr_part/views

# Vt
set vt_list {LVT RVT SLVT}
set synth_vts {LVT RVT}
set slvt_max_share 0.28

# cells
# The reset synchronizers and the shift clock counter clear asynchronously,
# so DFFASRHQN stays usable here. Those flops have no scan twin and are
# bypassed or held in test mode.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*}
set non_scan_flops {
  u_reset_sync_core.meta$_DFF_PN0_
  u_reset_sync_core.stable$_DFF_PN0_
  u_reset_sync_fabric.meta$_DFF_PN0_
  u_reset_sync_fabric.stable$_DFF_PN0_
  u_test_clock.qr$_DFF_PN0_
  u_test_clock.qf$_DFF_NN0_
}

# synthesis
set abc_driver BUFx2
set abc_load 3.9

# floorplan
set core_margin 2.16
set channel_width 10.8
set strip_share 0.22
set spine_utilization 0.12
set spine_wires 730
set spine_track_share 0.6
set strip_utilization 0.40
set macro_halo_x 1.08
set macro_halo_y 1.08
set min_row_width 14.0
set tap_distance 25

# power grid
# M7 straps are 0.544 um wide, the widest in the layer's width table, one
# for each net in every pitch.
set m7_strap_pitch 10.24
set m7_strap_spacing 4.576

# pins
set south_pin_layer M5
set west_pin_layers {M4 M6}

# routing
# M8 and M9 carry power only. Clock nets keep to M4 and above: the branch
# from the spine to the port strip, routed low through a channel, reached
# the strip 340 ps after the other flops of its group at FF.
set signal_layers {M2 M7}
set clock_layers {M4 M7}

# placement
# The resizer's second timing-driven round aborts in OpenSTA's required
# time search on this netlist (vector index assertion), so the top takes
# one round only, at 64% overflow.
set place_density 0.60
set global_placement_options {-timing_driven_net_reweight_overflow {64}}
set tie_bin 8.0

# electrical repair
# Every port gets a buffer, and the test controls, which the flow's case
# analysis holds, get their buffer trees as well.
set port_buffers 1
set repair_held_ports {scan_en test_mode}
