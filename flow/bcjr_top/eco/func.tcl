# bcjr_top ECO edits ahead of the functional mode's repair
#
# The routed top missed sign-off on its test clocks and on hold buffers,
# and these are mended here, on the extracted parasitics, before the
# resizer runs.

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set repeater_cell [cell_name BUFx4 $first_vt]
set delay_cell [cell_name BUFx2 $first_vt]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $::dbu}]]
}

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# test clock nets
# The flow keeps the decode gates' nets untouched once the tree is built.
# They are released for these edits and kept again at the end.
set kept_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend kept_nets [$net getName]
  }
}

# decode gate copies
# The placement's resizer copied a decode gate to drive two root muxes.
# The copy carries no generated clock, so its loads go back to the gate.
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
  puts "eco: [$inst getName] removed, its loads moved to $gate_name"
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $copy_net

  # Buffers that fed only the copy go too.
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
    puts "eco: [$buffer getName] fed only the copy and is removed"
    release_wires [list $buffer]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}

# root mux inverters
# Each mux's select inverter was placed up to 140 um from its mux, on a
# net that no repair sees. It goes beside the mux.
foreach mux [$block getInsts] {
  if {![regexp {^(u_clock_mux_[a-z0-9_]+)\.u_mux$} [$mux getName] -> wrapper]} continue
  set inverter [$block findInst $wrapper.u_inv]
  set location [$mux getLocation]
  release_wires [list $inverter]
  $inverter setLocation [expr {[lindex $location 0] - [[$inverter getMaster] getWidth]}] [lindex $location 1]
  $inverter setOrient [$mux getOrient]
}

# hold buffers
# The flow's hold repair worked on estimated wires with a margin of 20 ps,
# and on a port strip clocked 125 ps late. Its buffers are taken out and
# hold is repaired again below on the extracted wires.
set hold_buffers {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    lappend hold_buffers [$inst getName]
  }
}
if {[llength $hold_buffers]} {
  release_wires [lmap name $hold_buffers {$block findInst $name}]
  remove_buffers {*}[lmap name $hold_buffers {get_cells $name}]
  puts "eco: [llength $hold_buffers] hold buffers removed"
}

# long clock branches
# The tree builder drove the port strip's leaves from the spine through a
# 10 um channel, where it could place no buffer (393 ps of slew at the
# leaves, the strip 125 ps late). A branch whose loads lie more than
# 80 um from their driver gets a buffer among its loads.
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set source [$driver getInst]
  if {![string match clkbuf* [$source getName]]} continue
  set loads {}
  set x 0.0
  set y 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
    lappend loads [pin_name $iterm]
    lassign [center [$iterm getInst]] load_x load_y
    set x [expr {$x + $load_x}]
    set y [expr {$y + $load_y}]
  }
  if {[llength $loads] < 2} continue
  set x [expr {$x / [llength $loads]}]
  set y [expr {$y / [llength $loads]}]
  lassign [center $source] source_x source_y
  if {abs($x - $source_x) + abs($y - $source_y) <= 80} continue
  insert_buffer -buffer_cell [[$source getMaster] getName] \
    -load_pins [get_pins $loads] \
    -location [list $x $y] \
    -buffer_name clock_branch_[$net getName] \
    -net_name clock_branch_[$net getName]
  puts [format "eco: %s buffered at (%.1f, %.1f) for %d loads" [$net getName] $x $y [llength $loads]]
}

# shift clock distribution
# A mux more than 80 um from the driver of its shift clock gets a chain of
# repeaters along the way.
set groups {
  a {u_clock_mux_core_a u_clock_mux_fabric u_clock_mux_part0 u_clock_mux_part3}
  b {u_clock_mux_core_b u_clock_mux_part1 u_clock_mux_part4}
  c {u_clock_mux_core_c u_clock_mux_part2 u_clock_mux_part5}
}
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
      puts [format "eco: %s gets %d shift clock repeaters over %.0f um" $wrapper $count $distance]
    }
  }
}

# shift clock balance
# The shift clocks enter each root mux on B1 and then take the functional
# tree below it. Within a group, every root must meet the latest one. A
# root's shift latency is its B1 arrival plus its tree, which is the
# functional latency less the A1 arrival. A partition's root counts the
# later of its pin with the stated insertion delay and the top's own flops
# on it (part_rst_n, which the tree builder clocks about 65 ps after the
# partition's flops).
set view [open $block_views/bcjr_part_SS.lib]
set text [read $view]
close $view
if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $text -> insertion]} {
  error "no max_clock_tree_path in the partition's SS view"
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
    set sum 0.0
    foreach pin $flops {
      set sum [expr {$sum + [arrival $pin]}]
    }
    set tree [expr {$sum / [llength $flops]}]
  }
  if {[llength $partition]} {
    set tree [expr {max($tree, [arrival $partition] + $insertion)}]
  }
  set tree [expr {$tree - [arrival [get_pins $wrapper.u_mux/A1]]}]
  return [expr {[arrival [get_pins $wrapper.u_mux/B1]] + $tree}]
}

set handle [open $reports/eco_shift_balance.rpt w]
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
      insert_buffer -buffer_cell $delay_cell \
        -load_pins [get_pins $wrapper.u_mux/B1] \
        -location [list $x $y] \
        -buffer_name shift_delay_${wrapper}_$count \
        -net_name shift_delay_${wrapper}_net_$count
      incr count
      set latency [shift_latency $wrapper]
    }
    puts $handle [format "  %-20s %7.1f ps before, %2d buffers, %7.1f ps after" $wrapper $before $count $latency]
  }
}
close $handle
puts [exec cat $reports/eco_shift_balance.rpt]

foreach name $kept_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 1
  }
}
