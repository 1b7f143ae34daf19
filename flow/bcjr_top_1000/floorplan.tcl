# bcjr_top floorplan, 1,000 MHz grade: the released top's, which must give
# the released die, so that the grade's abstract, pins and bumps are the
# released ones
source flow/bcjr_top/floorplan.tcl
set die [[ord::get_db_block] getDieArea]
set die_size [format "%.3f x %.3f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
if {$die_size ne "522.288 x 213.840"} {
  error "the grade's die is $die_size um, not the released 522.288 x 213.840 um"
}
