# Pin shapes of a routed top set to the rectangles of an abstract table
# (a speed grade's: release 1.2's top abstract, tests/views/abstract_table.py)
#
# place_pin takes a pin's centre and size and puts the centre on a whole
# nanometre, so the 128 M6 pins, which are 69 nm wide in release 1.2's
# abstract, came out 70 nm wide. This stage gives every signal pin the
# table's rectangle on the routed database. A pin keeps its layer, its
# place within a nanometre and its net, and no wire changes. Any pin that
# is not on the table's layer or lies more than 2 nm off its rectangle
# stops the stage, as does a port that the table lacks.

read_db $::env(OUT_DIR)/$::env(PINS_INPUT).odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set table $::env(PIN_TABLE)

set handle [open $table r]
set shapes [dict create]
set supplies {}
while {[gets $handle line] >= 0} {
  if {[regexp {^pin \d+ (\S+) \S+ (\S+)$} $line -> name use] && $use ne "SIGNAL"} {
    lappend supplies $name
  } elseif {[regexp {^shape (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> name layer x0 y0 x1 y1]} {
    dict lappend shapes $name [list $layer $x0 $y0 $x1 $y1]
  }
}
close $handle

set changed 0
set kept 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name in $supplies} continue
  if {![dict exists $shapes $name] || [llength [dict get $shapes $name]] != 1} {
    error "pin_shapes: port $name has no single shape in $table"
  }
  lassign [lindex [dict get $shapes $name] 0] layer x0 y0 x1 y1
  set want [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
    error "pin_shapes: port $name has not exactly one pin shape"
  }
  set bpin [lindex $bpins 0]
  set box [lindex [$bpin getBoxes] 0]
  set have [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[[$box getTechLayer] getName] ne $layer} {
    error "pin_shapes: port $name is on [[$box getTechLayer] getName], the table's on $layer"
  }
  foreach a $have b $want {
    if {abs($a - $b) > 2} {
      error "pin_shapes: port $name at $have nm, the table's $want nm"
    }
  }
  if {$have eq $want} {
    incr kept
    continue
  }
  odb::dbBox_destroy $box
  odb::dbBox_create $bpin [$tech findLayer $layer] {*}$want
  incr changed
}
puts "pin_shapes: $changed pin shapes set to the table's rectangles, $kept already equal"
set handle [open $::env(OUT_DIR)/reports/pin_shapes.rpt w]
puts $handle "pin shapes set to $table: $changed, already equal: $kept"
close $handle
write_db $::env(OUT_DIR)/$::env(PINS_OUTPUT).odb
