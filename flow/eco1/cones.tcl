# Cone table of a synthesized netlist: each endpoint's and net's signature, with the gates

source [file dirname [info script]]/../scripts/session.tcl
source [file dirname [info script]]/signatures.tcl

foreach file [lef_files $vt_list $macros] {
  read_lef $file
}
read_liberty_views SS
read_verilog $::env(NETLIST)
link_design $design
set block [ord::get_db_block]

set rows {}
set ends [endpoints $block]
foreach end $ends {
  lassign $end kind name net
  lappend rows [list end $kind $name [$net getName] [hex [net_signature $net]]]
}

foreach name [lsort [array names signatures]] {
  set net [$block findNet $name]
  set key [source_key $net]
  if {$key ne ""} {
    lappend rows [list net $name [hex $signatures($name)] source $key]
    continue
  }
  set driver [$net getFirstOutput]
  set inst [$driver getInst]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs [[$iterm getMTerm] getName] [[$iterm getNet] getName]
    }
  }
  lappend rows [list net $name [hex $signatures($name)] gate [$inst getName] [[$inst getMaster] getName] [[$driver getMTerm] getName] $inputs]
}

set handle [open $::env(CONES) w]
puts $handle [join $rows \n]
close $handle
puts "cones: [llength $ends] endpoints and [array size signatures] nets of $::env(NETLIST)"
