# ECO 1 settings: the top's own, with the partition's views of the start

source flow/bcjr_top/settings.tcl

# The GDS merge and the layout picture read the partition's LEF and GDS,
# which must be those of the release that the start database was built on.
if {[info exists ::env(BLOCK_VIEWS)]} {
  set block_views $::env(BLOCK_VIEWS)
}
