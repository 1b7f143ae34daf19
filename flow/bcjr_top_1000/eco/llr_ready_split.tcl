# llr_ready's wide enable nets split by location
# In run g1000-top-03 the worst paths of the grade's top ran from llr_ready
# into u_port_out.data2[42..52]: +3.6 ps in sign-off at SS and -2.1 ps in
# flat timing. Every cell on them was already SLVT. The last buffer of the
# queue's third-entry enable (a BUFx24 with 65 loads along 34 um of the
# port strip) stood at the west end of its loads, and its wire to the east
# end took 71 ps at SS. Here each buffer with at least 32 loads on an
# llr_ready path under the repair's margin drives the west half of its
# loads from their centre, and a copy of it, fed from the same net, drives
# the east half from theirs. Both are legalised with the ECO's other
# cells, and the nets lose their wires for the ECO route.
set llr_split_fanout 32
set llr_split_slack 25
set llr_split_dbu [[ord::get_db_block] getDbUnitsPerMicron]

proc llr_split_drivers {} {
  global llr_split_fanout llr_split_slack
  set drivers {}
  foreach path_end [find_timing_paths -from [get_ports llr_ready] -path_delay max -corner SS \
      -group_path_count 10000 -endpoint_path_count 1 -slack_max $llr_split_slack] {
    foreach pin [[$path_end path] pins] {
      set inst [$pin instance]
      if {$inst eq "NULL"} continue
      set db_inst [sta::sta_to_db_inst $inst]
      if {$db_inst eq "NULL"} continue
      if {![string match BUF* [[$db_inst getMaster] getName]]} continue
      set net [[$db_inst findITerm Y] getNet]
      if {$net eq "NULL"} continue
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
      }
      if {$loads >= $llr_split_fanout} {
        dict set drivers [$db_inst getName] $db_inst
      }
    }
  }
  return [dict values $drivers]
}

proc llr_split_centre {loads} {
  set sx 0.0
  set sy 0.0
  foreach load $loads {
    lassign $load x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  return [list [expr {int($sx / [llength $loads])}] [expr {int($sy / [llength $loads])}]]
}

set llr_split_count 0
foreach driver [llr_split_drivers] {
  set block [ord::get_db_block]
  set in_net [[$driver findITerm A] getNet]
  set out_net [[$driver findITerm Y] getNet]
  set loads {}
  foreach iterm [$out_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend loads [list $x $y $iterm]
  }
  set loads [lsort -integer -index 0 $loads]
  set half [expr {[llength $loads] / 2}]
  set west [lrange $loads 0 [expr {$half - 1}]]
  set east [lrange $loads $half end]
  release_wires [list $driver]
  set name llr_split_$llr_split_count
  set copy [odb::dbInst_create $block [$driver getMaster] $name]
  set copy_net [odb::dbNet_create $block ${name}_net]
  [$copy findITerm A] connect $in_net
  [$copy findITerm Y] connect $copy_net
  foreach load $east {
    set iterm [lindex $load 2]
    $iterm disconnect
    $iterm connect $copy_net
  }
  $driver setLocation {*}[llr_split_centre $west]
  $copy setLocation {*}[llr_split_centre $east]
  $copy setPlacementStatus PLACED
  puts [format "eco: llr_ready enable %s (%s, %d loads) split: %d loads stay, %d go to %s; x %.1f to %.1f um and %.1f to %.1f um" \
    [$driver getName] [[$driver getMaster] getName] [llength $loads] [llength $west] [llength $east] $name \
    [expr {double([lindex $west 0 0]) / $llr_split_dbu}] [expr {double([lindex $west end 0]) / $llr_split_dbu}] \
    [expr {double([lindex $east 0 0]) / $llr_split_dbu}] [expr {double([lindex $east end 0]) / $llr_split_dbu}]]
  incr llr_split_count
}
if {!$llr_split_count} {
  puts "eco: no llr_ready enable with $llr_split_fanout loads or more under $llr_split_slack ps"
}
