# Abstract and netlists of a routed level for the hand-off

source [file dirname [info script]]/../scripts/session.tcl

set handoff $::env(HANDOFF_DIR)
file mkdir $handoff
read_db $out_dir/6_final.odb

# abstract
# The same abstract as the partition's own view for the top: pins,
# obstructions on every layer that the level uses, and the supply pins.
write_abstract_lef -bloat_occupied_layers $handoff/$design.lef

# A level without hardened blocks has its supply pins on its M6 straps,
# which are cut at the V5 landings as in the level's own views.
if {![info exists blocks]} {
  source [file dirname [info script]]/../scripts/pin_pieces.tcl
  set pieces [split_supply_pins $handoff/$design.lef [ord::get_db_block] {VDD VSS}]
  puts "supply pin pieces: $pieces"
}

# netlists
# Fill, decap and tap cells are physical only. The physical netlist keeps
# them with the supply connections, for LVS and power-grid tools.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -include_pwr_gnd $handoff/${design}_physical.v
write_verilog -remove_cells $physical_only $handoff/$design.v
