# bcjr_top ECO edits ahead of the functional mode's repair

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set delay_cell [cell_name BUFx4 $first_vt]

# port strip clock trim
# The clock tree stage set the delay at the strip's feed on estimated
# wires. On the extracted wires the strip's mean clock arrival is brought
# to within 15 ps of the mean over every core register: a late strip
# loses delay buffers at its feed, an early one gets more.
proc strip_pins {root} {
  # clock pins of the registers behind the strip's buffer, through its
  # branch and leaf buffers
  set pins {}
  set nets [list [[ord::get_db_block] findNet strip_clock_${root}_leaves]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        dict set pins [string map {\\ {}} [$inst getName]/[[$iterm getMTerm] getName]] 1
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $pins
}

proc strip_offset {pins_wanted} {
  lassign [::clock_arrival::measure clk_core] name pins means
  set sum 0.0
  set count 0
  dict for {pin corners} $pins {
    if {[dict exists $pins_wanted [string map {\\ {}} [sta::get_full_name $pin]]]} {
      set sum [expr {$sum + [dict get $corners SS]}]
      incr count
    }
  }
  return [expr {($sum / $count - [dict get $means SS]) * 1e12}]
}

# strip registers left on the spine's tree
# The tree builder can hang a strip register straight on a spine buffer,
# which the clock tree stage's feed does not catch: in top-route-08
# u_port_in.port_data[0] sat alone on a level-3 buffer 165 um away, with
# 146 ps of clock slew at TT against 60. Such a register moves to the
# nearest leaf buffer of its root's strip, and a spine buffer left without
# a load goes.
proc root_of {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {[regexp {^u_clock_mux_([a-z0-9_]+)\.u_mux$} [$inst getName] -> root]} {
      return $root
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return {}
    }
    set net [$input getNet]
  }
}

set strip_top inf
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set strip_top [expr {min($strip_top, [[$inst getBBox] yMin] / $dbu)}]
  }
}
set strays 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [[$inst getBBox] yMax] / $dbu > $strip_top} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  set old_net [$clock getNet]
  set driver [[$old_net getFirstOutput] getInst]
  if {[[$driver getBBox] yMin] / $dbu < $strip_top} continue
  set root [root_of $old_net]
  set strip_net [$block findNet strip_clock_${root}_leaves]
  if {$strip_net eq "NULL"} continue
  set best {}
  set best_distance inf
  foreach leaf [$strip_net getITerms] {
    if {![$leaf isInputSignal]} continue
    set box [[$leaf getInst] getBBox]
    set distance [expr {abs([$box xMin] - [[$inst getBBox] xMin]) / $dbu}]
    if {$distance < $best_distance} {
      set best [$leaf getInst]
      set best_distance $distance
    }
  }
  if {$best eq ""} continue
  release_wires [list $inst $driver]
  $clock disconnect
  $clock connect [[$best findITerm Y] getNet]
  incr strays
  puts [format "eco: %s moves from %s to strip leaf %s (%.1f um away)" [$inst getName] [$driver getName] [$best getName] $best_distance]
  set loads 0
  foreach iterm [$old_net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {!$loads} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
  }
}
puts "eco: $strays strip registers moved off the spine's tree"

set handle [open $reports/eco_strip.rpt w]
foreach net [$block getNets] {
  if {![regexp {^strip_clock_([a-z0-9_]+)_leaves$} [$net getName] -> root]} continue
  set pins [strip_pins $root]
  set before [strip_offset $pins]
  set offset $before
  set removed 0
  set added 0
  while {$offset > 15} {
    set delays {}
    foreach inst [$block getInsts] {
      if {[string match strip_delay_${root}_* [$inst getName]]} {
        lappend delays [$inst getName]
      }
    }
    set delays [lsort -dictionary $delays]
    if {![llength $delays]} break
    set name [lindex $delays end]
    release_wires [list [$block findInst $name]]
    remove_buffers [get_cells $name]
    incr removed
    set offset [strip_offset $pins]
  }
  while {$offset < -15 && $added < 8} {
    set feed [$block findInst strip_feed_$root]
    release_wires [list $feed]
    set box [$feed getBBox]
    insert_buffer -buffer_cell $delay_cell \
      -load_pins [get_pins strip_feed_$root/A] \
      -location [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}]] \
      -buffer_name strip_trim_${root}_$added \
      -net_name strip_trim_${root}_net_$added
    incr added
    set offset [strip_offset $pins]
  }
  puts $handle [format "%-8s %3d registers: %6.1f ps from the core mean, %d delay buffers removed, %d added, %6.1f ps after" \
    $root [dict size $pins] $before $removed $added $offset]
}
close $handle
puts [exec cat $reports/eco_strip.rpt]

# hold buffers
# The route stage repaired hold on global route estimates with 20 ps of
# margin and on the flow's constraints, which leave scan_en and test_mode
# free and so time every mode's clocks at once (3,392 buffers, 9.0% of the
# cell area in top-route-04). They are taken out here and hold is repaired
# again in each mode's session on the extracted wires.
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


# port input hold margin
# The whole new route after the ECO moves the strip's clock against the
# core's: in top-route-05 the sample port inputs, repaired here to 6 ps,
# missed hold by 16.6 ps at FF once routed again, and by 29.6 ps in flat
# timing. So they get 20 ps more margin, counted from the partitions'
# flops where those come earlier (see ports.tcl). llr_ready, whose setup
# is the tightest at SS, is left at the common margin.
source [file join [file dirname [info script]] ports.tcl]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions [$inst getName]
  }
}
input_hold_margin clk_core [lsort $partitions] [get_ports {smp_valid smp_data*}] 20
