# bcjr_top flow settings, 1,000 MHz grade: the released top's, with the core
# clock at 1.000 ns on the released outline, pins and bumps (siena-bcjr
# specification, section 1,000 MHz grade)

source flow/bcjr_top/settings.tcl

set clock_period 1000

# hardened blocks
# The grade's partition, from the grade's own build folder; a stage that
# runs elsewhere names it in BLOCK_VIEWS.
if {[info exists ::env(BLOCK_VIEWS)]} {
  set block_views $::env(BLOCK_VIEWS)
} else {
  set block_views build/g1000/bcjr_part/views
}
