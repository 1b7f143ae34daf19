# Abstract and timing view of a level for the level above, one corner a session

source [file dirname [info script]]/session.tcl

set corner $::env(CORNER)
set views $out_dir/views
file mkdir $views

# A placed level is timed on estimated wires and ideal clocks, a routed
# one on its extracted parasitics with the tree propagated.
set stage 3_place
if {[info exists ::env(VIEW_STAGE)]} {
  set stage $::env(VIEW_STAGE)
}
read_db $out_dir/$stage.odb
read_liberty_views $corner
set timing_view 1
if {$stage ne "3_place"} {
  set ::clock_tree_built 1
}
read_constraints $::env(SDC)
# The level above derates the block's arcs itself, so the views leave out
# the derates of the block's own constraints.
unset_timing_derate
source $platform_dir/setRC.tcl
if {$stage eq "3_place"} {
  estimate_parasitics -placement
} else {
  read_spef $out_dir/$stage.spef
}

write_abstract_lef -bloat_occupied_layers $views/${design}_whole.lef

# supply pins in pieces
# The supply pins are cut into one piece for each V5 landing of the M5
# straps on them, so that a tool that takes a block's current at the centre
# of each pin shape spreads it as the partition's grid does. The uncut
# abstract stays beside it for the views check.
source [file dirname [info script]]/pin_pieces.tcl
file copy -force $views/${design}_whole.lef $views/$design.lef
set pieces [split_supply_pins $views/$design.lef [ord::get_db_block] {VDD VSS}]
puts "supply pin pieces: $pieces"
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
