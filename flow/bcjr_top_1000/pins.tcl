# bcjr_top pins, 1,000 MHz grade: release 1.2's places
# The grade's top abstract must equal release 1.2's (siena-bcjr
# specification, section 1,000 MHz grade). The released pins.tcl places the
# west groups with place_pins inside a region, so their order there follows
# the netlist, which ECO 1 changed: the AHB pins then came out in another
# order. The grade therefore places every signal pin on its shape in
# release 1.2's abstract table, which tests/views/abstract_table.py wrote
# from release 1.2's LEF, and stops on any port that the table lacks or any
# table pin that is not a port.
set pin_table [file join [file dirname [info script]] .. .. tests views bcjr_top_abstract.txt]
set handle [open $pin_table r]
set table_pins {}
set supply_pins {}
set shapes [dict create]
while {[gets $handle line] >= 0} {
  if {[regexp {^pin \d+ (\S+) (\S+) (\S+)$} $line -> name direction use]} {
    if {$use eq "SIGNAL"} {
      lappend table_pins $name
    } else {
      lappend supply_pins $name
    }
  } elseif {[regexp {^shape (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> name layer x0 y0 x1 y1]} {
    dict lappend shapes $name [list $layer $x0 $y0 $x1 $y1]
  }
}
close $handle
if {[llength $table_pins] == 0} {
  error "no signal pin read from $pin_table"
}

set table_set [dict create]
foreach name $table_pins {
  dict set table_set $name 1
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name in $supply_pins || [[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $table_set $name]} {
    error "port $name is not in release 1.2's pin table $pin_table"
  }
}

set placed 0
foreach name $table_pins {
  if {[$block findBTerm $name] eq "NULL"} {
    error "release 1.2's pin $name is not a port"
  }
  if {![dict exists $shapes $name] || [llength [dict get $shapes $name]] != 1} {
    error "release 1.2's pin $name does not have exactly one shape in $pin_table"
  }
  lassign [lindex [dict get $shapes $name] 0] layer x0 y0 x1 y1
  set centre [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
  set size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
  place_pin -pin_name $name -layer $layer -location $centre -pin_size $size
  incr placed
}
puts "pins: $placed signal pins placed at release 1.2's places"
