# Flat additions to the top's mode constraints, read after them

set ::flat_mode $::env(MODE)

# scan inputs with scan_en low
# In func and capture no path ends at the SI pin of a scan flop whose SE the
# case analysis holds at 0. The kit's SDFH cells check SI twice under SE and
# once without a condition, and OpenSTA keeps the unconditioned check when
# SE is 0. The cell's next state is IQN = !D*!SE + !D*!SI + SE*!SI, which is
# !D with SE at 0, so SI never reaches the flop in these modes.
set ::held_scan_cells {}
if {$::flat_mode in {func capture}} {
  foreach enable [get_pins -quiet -of_objects [all_registers] -filter "lib_pin_name == SE"] {
    if {[sta::pin_sim_logic_value $enable] eq "0"} {
      lappend ::held_scan_cells [$enable instance]
    }
  }
}
set ::held_scan_inputs [get_pins -quiet -of_objects $::held_scan_cells -filter "lib_pin_name == SI"]
if {[llength $::held_scan_inputs]} {
  set_false_path -to $::held_scan_inputs
}

# reset pins in shift
# The common bound holds the reset pins' paths through the test mode
# bypass to the partition reset flops and the register file's reset
# synchronizer, but it only starts from a clocked input. The pins get a zero
# delay on scan_clk, as func and capture give them on clk_core. A shift clock
# would not do, since its ideal edge carries the decode gate's source
# latency (about 270 ps at SS), which the bound does not ignore.
if {$::flat_mode eq "shift"} {
  set_input_delay -clock scan_clk 0 [get_ports {rst_core_n rst_fabric_n}]
}
