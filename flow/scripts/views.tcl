# Abstract and timing view of a placed level for the level above, one corner a session

source [file dirname [info script]]/session.tcl

set corner $::env(CORNER)
set views $out_dir/views
file mkdir $views

read_db $out_dir/3_place.odb
read_liberty_views $corner
set timing_view 1
read_constraints $::env(SDC)
# The level above derates the block's arcs itself, so the views leave out
# the derates of the block's own constraints.
unset_timing_derate
source $platform_dir/setRC.tcl
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $views/$design.lef
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
