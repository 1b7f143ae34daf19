# bcjr_part floorplan

# size
# The core holds cells, taps and macros at 52% and is twice as wide as tall.
# Taps and end caps cover about 0.4% of the core, so
#   core area = (cells + macros) / (0.52 - 0.004), height = sqrt(area / 2).
# The height is rounded down to an even number of rows (0.54 um), so that
# placement, which sheds some of the synthesis buffers, still ends near 52%,
# and the width is rounded to 0.432 um (eight sites and nine M5 tracks).
# A level that keeps an earlier core gives it as core_size (width, height).
set tap_share 0.004
if {[info exists core_size]} {
  lassign $core_size core_width core_height
} else {
  set areas [instance_areas]
  set core_area [expr {([dict get $areas cells] + [dict get $areas macros]) / ($utilization - $tap_share)}]
  set core_height [expr {0.54 * floor(sqrt($core_area * $aspect_ratio) / 0.54)}]
  set core_width [expr {0.432 * round($core_height / $aspect_ratio / 0.432)}]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan \
  -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# macros
# Four SRAMs stand on the south core edge in two back-to-back pairs, so each
# one's pin edge (west in R0, east in MY) faces logic across the wide side
# halo, which is kept free of cells as a routing channel for the M4 pins.
# The sample buffer pair sits under the input queue in the west, the last
# two metric store macros under the LLR unit in the east, and the middle
# of the partition holds the ACS arrays.
set block [ord::get_db_block]
set sample_buffer {}
set metric_store {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeregfile_64x64 { lappend sample_buffer [$inst getName] }
    fakeregfile_128x64 { lappend metric_store [$inst getName] }
  }
}
set metric_store [lsort -dictionary $metric_store]
if {[llength $sample_buffer] != 1 || [llength $metric_store] != 3} {
  error "expected one 64x64 and three 128x64 macros, found $sample_buffer and $metric_store"
}

# The pairs split the rows beside the macros into three equal stretches of
# logic, which must stay wider than the shortest row that gets taps.
set dbu [$block getDbUnitsPerMicron]
set macro_width [expr {[[[$block findInst [lindex $metric_store 0]] getMaster] getWidth] / double($dbu)}]
set stretch [expr {($core_width - 4 * $macro_width - 4 * $macro_halo_x) / 3}]
if {$stretch < $min_row_width} {
  error [format "rows beside the macros are %.1f um long, under %.1f um" $stretch $min_row_width]
}
set west [expr {$core_margin + 0.432 * round(($stretch + $macro_halo_x) / 0.432)}]
foreach pair [list \
  [list [lindex $sample_buffer 0] [lindex $metric_store 0]] \
  [list [lindex $metric_store 1] [lindex $metric_store 2]]] {
  lassign $pair west_macro east_macro
  place_macro -macro_name $west_macro -location [list $west $core_margin] -orientation R0
  place_macro -macro_name $east_macro -location [list [expr {$west + $macro_width}] $core_margin] -orientation MY
  set west [expr {$west + 0.432 * round((2 * $macro_width + 2 * $macro_halo_x + $stretch) / 0.432)}]
}
