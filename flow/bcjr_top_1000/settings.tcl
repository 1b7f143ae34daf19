# bcjr_top flow settings, 1,000 MHz grade: the released top's, with the core
# clock at 1.000 ns on the released outline, pins and bumps (siena-bcjr
# specification, section 1,000 MHz grade)

source flow/bcjr_top/settings.tcl

set clock_period 1000

# power grid
# At the grade's power the own functional drop check read 2.07% (VDD) at
# the north-west corner on the released grid. M7 is already at its widest
# width, so the grade gives each net two straps in the released pitch,
# which read 1.90% on the placed top. Signals use 0.5% of M7.
set m7_strap_pitch 5.12
set m7_strap_spacing 2.016

# hardened blocks
# The grade's partition, from the grade's own build folder; a stage that
# runs elsewhere names it in BLOCK_VIEWS.
if {[info exists ::env(BLOCK_VIEWS)]} {
  set block_views $::env(BLOCK_VIEWS)
} else {
  set block_views build/g1000/bcjr_part/views
}
