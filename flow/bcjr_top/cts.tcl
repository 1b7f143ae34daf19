# bcjr_top clock structure
#
# Every partition clock pin hangs alone on its root mux, and the partition's
# flops are clocked the insertion delay that its view states after that pin,
# so the tree builder can't balance them against the top's own groups. We
# delay the early roots at their mux's functional input until each meets
# the latest one at SS. The port strip then gets a feed of its own, and the
# shift clocks are balanced at the muxes' shift inputs, all on the placed
# tree, so that routing and its repair see the final structure.

proc center {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc flops_behind {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      } elseif {[$master isSequential]} {
        lappend pins [get_pins [pin_name $iterm]]
      } elseif {[string match {BUF*} [$master getName]] || [string match {INV*} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc propagate_tree {} {
  set ::clock_tree_built 1
  read_constraints $::env(SDC)
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# decode gate copies
# The placement's resizer copied a decode gate to drive two root muxes.
# The copy carries no generated clock, so its loads go back to the gate,
# and buffers that fed only the copy go too.
foreach inst [$block getInsts] {
  if {![regexp {^clone_[0-9]+_(u_test_clock\.u_decode_[abc]\.u_and)$} [$inst getName] -> gate_name]} continue
  set gate_net [[[$block findInst $gate_name] findITerm Y] getNet]
  set copy_net [[$inst findITerm Y] getNet]
  foreach iterm [$copy_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $gate_net
    }
  }
  puts "cts: [$inst getName] removed, its loads moved to $gate_name"
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $copy_net

  while {[llength $inputs]} {
    set inputs [lassign $inputs net]
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set driver [$net getFirstOutput]
    if {$loads || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set buffer [$driver getInst]
    lappend inputs [[$buffer findITerm A] getNet]
    puts "cts: [$buffer getName] fed only the copy and is removed"
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}

# root mux select inverters
# The placer put each mux's select inverter up to 140 um from its mux. It
# goes beside the mux, so that the select net is one tree that the route
# stage's repair buffers on its global routes.
foreach mux [$block getInsts] {
  if {![regexp {^(u_clock_mux_[a-z0-9_]+)\.u_mux$} [$mux getName] -> wrapper]} continue
  set inverter [$block findInst $wrapper.u_inv]
  set location [$mux getLocation]
  $inverter setLocation [expr {[lindex $location 0] - [[$inverter getMaster] getWidth]}] [lindex $location 1]
  $inverter setOrient [$mux getOrient]
}

# port strip feed
# The strip's leaf buffers sit under the south row and were driven from
# the spine over some 90 um that the tree builder estimates on M5. Routed,
# that branch reached the strip's port registers 100 ps after the mean
# arrival of the core registers. Each root's strip leaves get a feed of
# their own: a buffer in the spine right above the strip, one wire down to
# a buffer among the leaves, and delay at the feed's input that brings the
# strip's mean arrival to within 30 ps before the core mean. The ECO stage
# trims that delay on the extracted wires.
# The global router never takes a net over a partition, so the feed's wire
# runs down the partition's edge: 204 um in top-route-07 against the 91 um
# straight down that the tree stage estimated, and the strip came 49 ps
# after the core mean where the estimate had it 16 ps before. So the feed
# buffer sits in the spine above the nearer edge of the partition over the
# strip, which puts the estimate on the route, and both buffers are BUFx24,
# since their wires set most of the branch's delay.
set strip_top inf
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set strip_top [expr {min($strip_top, [[$inst getBBox] yMin] / $dbu)}]
  }
}

proc tree_mux {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {[regexp {^u_clock_mux_[a-z0-9_]+\.u_mux$} [$inst getName]]} {
      return $inst
    }
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return {}
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc strip_offset {strip_pins} {
  lassign [::clock_arrival::measure clk_core] name pins means
  set sum 0.0
  set count 0
  dict for {pin corners} $pins {
    if {[dict exists $strip_pins [string map {\\ {}} [sta::get_full_name $pin]]]} {
      set sum [expr {$sum + [dict get $corners SS]}]
      incr count
    }
  }
  return [expr {($sum / $count - [dict get $means SS]) * 1e12}]
}

set strip_leaves {}
foreach inst [$block getInsts] {
  if {[lindex [center $inst] 1] >= $strip_top} continue
  if {[[$inst getMaster] getName] ni $clock_buffers} continue
  set mux [tree_mux [[$inst findITerm A] getNet]]
  if {$mux ne ""} {
    dict lappend strip_leaves [$mux getName] $inst
  }
}

set feed_cell [cell_name BUFx24 $first_vt]
set strips {}
dict for {mux_name leaves} $strip_leaves {
  regexp {u_clock_mux_([a-z0-9_]+)\.u_mux} $mux_name -> root
  set mux [$block findInst $mux_name]
  set x 0.0
  set y 0.0
  set strip_pins {}
  set old_nets {}
  foreach leaf $leaves {
    lassign [center $leaf] leaf_x leaf_y
    set x [expr {$x + $leaf_x}]
    set y [expr {$y + $leaf_y}]
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        dict set strip_pins [string map {\\ {}} [pin_name $iterm]] 1
      }
    }
    lappend old_nets [[$leaf findITerm A] getNet]
  }
  set x [expr {$x / [llength $leaves]}]
  set y [expr {$y / [llength $leaves]}]

  # buffer among the leaves, on the mux output
  set strip_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $feed_cell] strip_clock_$root]
  set strip_net [odb::dbNet_create $block strip_clock_${root}_leaves]
  $strip_net setSigType CLOCK
  [$strip_buffer findITerm Y] connect $strip_net
  foreach leaf $leaves {
    [$leaf findITerm A] disconnect
    [$leaf findITerm A] connect $strip_net
  }
  $strip_buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $strip_buffer setPlacementStatus PLACED

  # feed buffer in the spine above the partition's nearer edge, on the mux output
  lassign [center $mux] mux_x mux_y
  set feed_x $x
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set west [expr {[$box xMin] / $dbu}]
    set east [expr {[$box xMax] / $dbu}]
    if {[$box yMin] / $dbu > $strip_top + 1.0 || $x < $west || $x > $east} continue
    set feed_x [expr {$x - $west < $east - $x ? $west : $east}]
  }
  set feed_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $feed_cell] strip_feed_$root]
  set feed_net [odb::dbNet_create $block strip_feed_${root}_net]
  $feed_net setSigType CLOCK
  [$feed_buffer findITerm Y] connect $feed_net
  [$strip_buffer findITerm A] connect $feed_net
  [$feed_buffer findITerm A] connect [[$mux findITerm Y] getNet]
  $feed_buffer setLocation [expr {round($feed_x * $dbu)}] [expr {round($mux_y * $dbu)}]
  $feed_buffer setPlacementStatus PLACED

  # Spine buffers left without a load go, up to the tree's own nets.
  while {[llength $old_nets]} {
    set old_nets [lassign $old_nets net]
    if {[$net getFirstOutput] eq "NULL" || [llength [$net getBTerms]]} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set driver [[$net getFirstOutput] getInst]
    if {$loads || [[$driver getMaster] getName] ni $clock_buffers} continue
    lappend old_nets [[$driver findITerm A] getNet]
    puts "cts: [$driver getName] drove only strip leaves and is removed"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
  dict set strips $root [list $feed_x $y $strip_pins [llength $leaves]]
}

# stated insertion
set view [open $block_views/bcjr_part_SS.lib]
set text [read $view]
close $view
if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $text -> insertion]} {
  error "no max_clock_tree_path in the partition's SS view"
}

# roots and their flops
# A partition counts as the insertion delay after its clock pin, a group
# root as the mean arrival at its own flops.
propagate_tree
set roots {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bcjr_part"} {
    set name [$inst getName]
    regexp {[0-9]+$} $name index
    dict set roots $name [list u_clock_mux_part$index.u_mux [get_pins $name/clk] $insertion]
  }
}
foreach group {a b c} {
  set mux [$block findInst u_clock_mux_core_$group.u_mux]
  dict set roots group_$group [list u_clock_mux_core_$group.u_mux [flops_behind [[$mux findITerm Y] getNet]] 0]
}

proc root_latency {root} {
  lassign $root mux pins offset
  return [expr {[mean_arrival $pins] + $offset}]
}

# target
# Every root is delayed at its mux's functional input up to the latest
# root, less 10 ps.
set target 0
dict for {name root} $roots {
  set target [expr {max($target, [root_latency $root])}]
}
set handle [open $reports/cts_balance.rpt w]
puts $handle [format "latest root at %.1f ps at SS, partitions with their stated insertion of %.1f ps" $target $insertion]
set delay_cell [cell_name BUFx4 $first_vt]
dict for {name root} $roots {
  lassign $root mux_name
  set mux [$block findInst $mux_name]
  set before [root_latency $root]
  set latency $before
  set count 0
  while {$target - $latency > 10 && $count < 16} {
    set box [$mux getBBox]
    insert_buffer -buffer_cell $delay_cell \
      -load_pins [get_pins $mux_name/A1] \
      -location [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}]] \
      -buffer_name clock_delay_${name}_$count \
      -net_name clock_delay_${name}_net_$count
    incr count
    estimate_parasitics -placement
    set latency [root_latency $root]
  }
  puts $handle [format "%-8s %7.1f ps before, %2d buffers, %7.1f ps after" $name $before $count $latency]
}
close $handle
puts [exec cat $reports/cts_balance.rpt]

# port strip feed delay
set handle [open $reports/cts_strip.rpt w]
dict for {root strip} $strips {
  lassign $strip x y strip_pins leaf_count
  lassign [center [$block findInst u_clock_mux_$root.u_mux]] mux_x mux_y
  set before [strip_offset $strip_pins]
  set offset $before
  set count 0
  while {$offset < -30 && $count < 12} {
    insert_buffer -buffer_cell $delay_cell \
      -load_pins [get_pins strip_feed_$root/A] \
      -location [list $x $mux_y] \
      -buffer_name strip_delay_${root}_$count \
      -net_name strip_delay_${root}_net_$count
    incr count
    estimate_parasitics -placement
    set offset [strip_offset $strip_pins]
  }
  puts $handle [format "%-8s %2d leaves, %3d registers at (%.1f, %.1f): %6.1f ps from the core mean, %2d delay buffers, %6.1f ps after" \
    $root $leaf_count [dict size $strip_pins] $x $y $before $count $offset]
}
close $handle
puts [exec cat $reports/cts_strip.rpt]

# shift clock distribution
# The constraints keep the decode gates' nets untouched once the tree is
# built. They are released for the edits below, and the flow reads the
# constraints again afterwards.
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
  }
}

# A mux more than 80 um from the driver of its shift clock gets a chain of
# repeaters along the way.
set groups {
  a {u_clock_mux_core_a u_clock_mux_fabric u_clock_mux_part0 u_clock_mux_part3}
  b {u_clock_mux_core_b u_clock_mux_part1 u_clock_mux_part4}
  c {u_clock_mux_core_c u_clock_mux_part2 u_clock_mux_part5}
}
set repeater_cell [cell_name BUFx4 $first_vt]
set step 80.0
dict for {group wrappers} $groups {
  foreach wrapper $wrappers {
    set mux [$block findInst $wrapper.u_mux]
    set load [$mux findITerm B1]
    lassign [center [[[$load getNet] getFirstOutput] getInst]] source_x source_y
    lassign [center $mux] mux_x mux_y
    set distance [expr {abs($mux_x - $source_x) + abs($mux_y - $source_y)}]
    set count [expr {int(ceil($distance / $step)) - 1}]
    for {set index $count} {$index >= 1} {incr index -1} {
      set fraction [expr {double($index) / ($count + 1)}]
      insert_buffer -buffer_cell $repeater_cell \
        -load_pins [get_pins [pin_name $load]] \
        -location [list [expr {$source_x + $fraction * ($mux_x - $source_x)}] [expr {$source_y + $fraction * ($mux_y - $source_y)}]] \
        -buffer_name shift_repeater_${wrapper}_$index \
        -net_name shift_repeater_${wrapper}_net_$index
      set load [[[[$load getNet] getFirstOutput] getInst] findITerm A]
    }
    if {$count > 0} {
      puts [format "cts: %s gets %d shift clock repeaters over %.0f um" $wrapper $count $distance]
    }
  }
}

# shift clock balance
# The shift clocks enter each root mux on B1 and then take the functional
# tree below it. Within a group, every root must meet the latest one. A
# root's shift latency is its B1 arrival plus its tree, which is the
# functional latency less the A1 arrival, read with the functional input
# selected. A partition's root counts the later of its pin with the stated
# insertion delay and the top's own flops on it (part_rst_n, which the
# tree builder clocks about 65 ps after the partition's flops).
estimate_parasitics -placement
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

set trees {}
dict for {group wrappers} $groups {
  foreach wrapper $wrappers {
    set mux [$block findInst $wrapper.u_mux]
    set output_net [[$mux findITerm Y] getNet]
    set partition {}
    foreach iterm [$output_net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set partition [get_pins [pin_name $iterm]]
      }
    }
    dict set trees $wrapper [list $partition [flops_behind $output_net]]
  }
}

proc shift_latency {wrapper} {
  global trees insertion
  lassign [dict get $trees $wrapper] partition flops
  set tree 0.0
  if {[llength $flops]} {
    set tree [mean_arrival $flops]
  }
  if {[llength $partition]} {
    set tree [expr {max($tree, [arrival $partition] + $insertion)}]
  }
  set tree [expr {$tree - [arrival [get_pins $wrapper.u_mux/A1]]}]
  return [expr {[arrival [get_pins $wrapper.u_mux/B1]] + $tree}]
}

set shift_delay_cell [cell_name BUFx2 $first_vt]
set handle [open $reports/cts_shift_balance.rpt w]
dict for {group wrappers} $groups {
  set target 0
  foreach wrapper $wrappers {
    set target [expr {max($target, [shift_latency $wrapper])}]
  }
  puts $handle [format "group %s: latest root at %.1f ps at SS" $group $target]
  foreach wrapper $wrappers {
    set before [shift_latency $wrapper]
    set latency $before
    set count 0
    while {$target - $latency > 10 && $count < 48} {
      lassign [center [$block findInst $wrapper.u_mux]] x y
      insert_buffer -buffer_cell $shift_delay_cell \
        -load_pins [get_pins $wrapper.u_mux/B1] \
        -location [list $x $y] \
        -buffer_name shift_delay_${wrapper}_$count \
        -net_name shift_delay_${wrapper}_net_$count
      incr count
      estimate_parasitics -placement
      set latency [shift_latency $wrapper]
    }
    puts $handle [format "  %-20s %7.1f ps before, %2d buffers, %7.1f ps after" $wrapper $before $count $latency]
  }
}
close $handle
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
puts [exec cat $reports/cts_shift_balance.rpt]

# select net repeaters
# One net from the test mode and scan enable gate drives the select
# inverter and the shift input gate of every root mux along the spine. The
# route stage's repair left it a 220 um branch with 12 loads (492 ps of
# slew at SS in top-route-04), so each mux gets a repeater beside it and a
# chain every 80 um back towards the net's driver.
set select_cell [cell_name BUFx4 $first_vt]
foreach mux [$block getInsts] {
  if {![regexp {^(u_clock_mux_[a-z0-9_]+)\.u_mux$} [$mux getName] -> wrapper]} continue
  set inverter [$block findInst $wrapper.u_inv]
  set net [[$inverter findITerm A] getNet]
  set loads [list $wrapper.u_inv/A]
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $mux && [$iterm isInputSignal]} {
      lappend loads [pin_name $iterm]
    }
  }
  lassign [center [[$net getFirstOutput] getInst]] source_x source_y
  lassign [center $mux] mux_x mux_y
  set distance [expr {abs($mux_x - $source_x) + abs($mux_y - $source_y)}]
  set count [expr {int(ceil($distance / $step)) - 1}]
  insert_buffer -buffer_cell $select_cell \
    -load_pins [get_pins $loads] \
    -location [list $mux_x $mux_y] \
    -buffer_name select_repeater_${wrapper}_0 \
    -net_name select_repeater_${wrapper}_net_0
  set load [[[[[$inverter findITerm A] getNet] getFirstOutput] getInst] findITerm A]
  for {set index $count} {$index >= 1} {incr index -1} {
    set fraction [expr {double($index) / ($count + 1)}]
    insert_buffer -buffer_cell $select_cell \
      -load_pins [get_pins [pin_name $load]] \
      -location [list [expr {$source_x + $fraction * ($mux_x - $source_x)}] [expr {$source_y + $fraction * ($mux_y - $source_y)}]] \
      -buffer_name select_repeater_${wrapper}_$index \
      -net_name select_repeater_${wrapper}_net_$index
    set load [[[[$load getNet] getFirstOutput] getInst] findITerm A]
  }
  puts [format "cts: %s select net gets %d repeaters over %.0f um" $wrapper [expr {$count + 1}] $distance]
}

