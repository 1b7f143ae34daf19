# bcjr_top port budgets in func and capture

source /opt/signoff/sdc.tcl

# sample and LLR ports
set outside [at_mean_arrival clk_core]
set core_inputs [get_ports {smp_valid smp_data* llr_ready}]
set core_outputs [get_ports {smp_ready llr_valid llr_data*}]
set_input_delay {*}$outside -max 450 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 500 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# reset pins
# In capture the test mode bypass takes both reset pins to registers and
# to the gated port handshakes. A zero input delay starts their paths,
# which the common bound then holds. It counts from the ideal clock edge,
# because the bound ignores clock latency: counted from the mean register
# arrival (695 ps), the delay left 305 ps for every path from the west edge
# and none to llr_valid.
set_input_delay -clock clk_core 0 [get_ports {rst_core_n rst_fabric_n}]

# scan ports
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
# Outside shift the tester holds scan_in still and does not strobe
# scan_out, so the scan ports are bounded like asynchronous pins and not
# timed against a clock.
# The inputs get a zero delay only so that their paths start, since the
# partitions' views time scan_in against clk whatever scan_en is. Like the
# reset pins it counts from the ideal clock edge: counted from the mean
# register arrival (756 ps in top-route-04) it left 244 ps for a path
# across the die under the latency-free bound.
set_input_delay -clock clk_core 0 $scan_inputs
set_max_delay 1000 -ignore_clock_latency -from $scan_inputs
set_max_delay 1000 -ignore_clock_latency -to $scan_outputs
# No hold check on the idle scan ports.
set_false_path -hold -from $scan_inputs
set_false_path -hold -to $scan_outputs

# AHB-Lite
set outside [at_mean_arrival clk_fabric]
set bus_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set bus_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay {*}$outside -max 1100 $bus_inputs
set_input_delay {*}$outside -min 0 $bus_inputs
set_output_delay {*}$outside -max 1000 $bus_outputs
set_output_delay {*}$outside -min 0 $bus_outputs

# forwarded shift clock
# scan_phase carries group A's clock, which runs in shift only. It keeps the
# shift budget against its own source so that the port is never untimed.
set outside [at_mean_arrival shift_clk_a]
set_output_delay {*}$outside -max 2000 [get_ports scan_phase]
set_output_delay {*}$outside -min 0 [get_ports scan_phase]

# scan links between clk_core and clk_fabric
# Group A's chain runs through register file flops on clk_fabric and core
# flops on clk_core. With scan_en low every flop takes D, so these links
# carry nothing in func and capture, and shift times them on shift_clk_a.
# Like the other crossings they get a bound and no hold check. The
# synthesized netlist has no scan flops yet, and then no such link.
foreach {name clock} {core_scan_inputs clk_core fabric_scan_inputs clk_fabric} {
  if {[catch {get_pins -of_objects [all_registers -clock $clock] -filter "lib_pin_name == SI"} $name]} {
    set $name {}
  }
}
if {[llength $core_scan_inputs]} {
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_fabric] -to $core_scan_inputs
  set_false_path -hold -from [get_clocks clk_fabric] -to $core_scan_inputs
}
if {[llength $fabric_scan_inputs]} {
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to $fabric_scan_inputs
  set_false_path -hold -from [get_clocks clk_core] -to $fabric_scan_inputs
}
