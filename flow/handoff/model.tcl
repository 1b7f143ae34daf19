# Liberty timing model of a routed level at one corner, from its func constraints

source [file dirname [info script]]/../scripts/session.tcl

set corner $::env(CORNER)
set handoff $::env(HANDOFF_DIR)
set work $::env(WORK_DIR)
file mkdir $work

# constraints without port drivers
# write_timing_model would add an input's driver to every arc from it, the
# clock port's to every clock-to-output arc, so the model is written from a
# copy of the func constraints without set_driving_cell. The level above
# gives its own drivers.
set handle [open $handoff/${design}_func.sdc]
set text [read $handle]
close $handle
set kept {}
set dropped 0
foreach line [split $text \n] {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    incr dropped
    continue
  }
  lappend kept $line
}
set model_sdc $work/${design}_func_model.sdc
set handle [open $model_sdc w]
puts -nonewline $handle [join $kept \n]
close $handle
puts "model constraints: $dropped set_driving_cell lines left out of $model_sdc"

read_db $out_dir/6_final.odb
read_liberty_views $corner
read_constraints $model_sdc
# The level above derates the level's arcs itself, as for the flow's own
# views.
unset_timing_derate
source $platform_dir/setRC.tcl
read_spef $out_dir/6_final.spef

write_timing_model -library_name ${design}_$corner -cell_name $design $handoff/${design}_$corner.lib
